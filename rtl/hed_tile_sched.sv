// Thread schedule and header delay line of the tile.
module hed_tile_sched #(
  parameter int THREADS = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     header_valid,
  output logic [THREADS-1:0]       load,
  output logic [THREADS-1:0]       header_thread,   // thread of the last header loaded
  output logic                     fetch_valid,
  output logic [THREADS-1:0]       fetch_thread,
  output logic [2:0]               fetch_index,
  output logic                     label_slot,
  output logic                     qos_slot,
  output logic                     realign
);

  localparam int LAST_CYCLE = 9 * THREADS + 1;

  logic [1:0]              phase;
  logic [1:0]              load_thread;
  logic                    load_pending;
  logic                    load_now;
  logic [THREADS-1:0][2:0] count;        // next instruction, zero when idle
  logic [LAST_CYCLE:2]     header_age;   // bit n is high in tile cycle n of a header

  // PHASE
  always_ff @(posedge clk) begin
    if (reset || phase == 2'(THREADS - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Thread t fetches while the phase is t - 1, so that it is in S1 when the phase is t.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      fetch_thread[t] = phase == 2'((t + THREADS - 1) % THREADS);
    end
  end

  // CONTEXT LOAD
  assign load_now = (header_valid || load_pending) && fetch_thread[load_thread];

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      load[t] = load_now && load_thread == 2'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pending <= 1'b0;
      load_thread <= '0;
      header_thread <= '0;
    end else begin
      load_pending <= (header_valid || load_pending) && !load_now;
      if (load_now) begin
        load_thread <= (load_thread == 2'(THREADS - 1)) ? '0 : load_thread + 2'd1;
        header_thread <= load;
      end
    end
  end

  // INSTRUCTION COUNT
  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (reset) begin
        count[t] <= '0;
      end else if (load[t]) begin
        count[t] <= 3'd1;
      end else if (fetch_thread[t] && count[t] != 3'd0) begin
        count[t] <= count[t] + 3'd1;
      end
    end
  end

  // Instruction 0 comes from the program port register while the count is still zero.
  always_comb begin
    fetch_valid = load_now;
    fetch_index = '0;
    for (int t = 0; t < THREADS; t++) begin
      fetch_valid = fetch_valid || (fetch_thread[t] && count[t] != 3'd0);
      fetch_index = fetch_index | ({3{fetch_thread[t]}} & count[t]);
    end
  end

  // HEADER DELAY LINE
  always_ff @(posedge clk) begin
    if (reset) begin
      header_age <= '0;
    end else begin
      header_age <= {header_age[LAST_CYCLE-1:2], header_valid};
    end
  end

  assign label_slot = header_age[THREADS + 3];
  assign qos_slot = header_age[2 * THREADS + 3];
  assign realign = header_age[LAST_CYCLE];

endmodule
