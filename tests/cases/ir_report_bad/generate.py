#!/usr/bin/env python3
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLY = 0.63
TILE_PITCH = 107.712

# The tile's own run reads 0.70% at the workload's power, which is 0.875% at 1.25 times, over its 0.8%. The top
# grid's shares stay within 1.6% and every total within 3%.
macros = {
    "macro_mw": {"fakeram7_256x256": 6.0, "fakeram7_2048x39": 4.0, "fakeram7_64x28": 1.0, "hed_tile": 6.0},
    "tile_origin": "a tile sign-off run written for this case",
    "tile_own_pct": 0.7,
    "cells_origin": "a figure written for this case",
    "cells_mw": 19.0,
}
with open(os.path.join(HERE, "macros.json"), "w") as out:
    json.dump(macros, out, indent=1)
    out.write("\n")

# Two supply pins per tile, 2.0 to 3.4 mV of drop from u_tile_0 up, and three top cells up to 5.5 mV. The clock
# delay buffer is a top cell whose name begins like a tile's.
cells = [("u_tile_0_clk_delay", 59.0, 11.0, 0.0052), ("u_dispatch/r_valid_reg", 30.0, 420.0, 0.0055),
         ("u_ucode/u_sram/u_macro", 16.0, 430.0, 0.0048)]
for net in ("VDD", "VSS"):
    with open(os.path.join(HERE, f"{net}.voltage.csv"), "w") as out:
        out.write("Instance,X location,Y location,Voltage\n")
        pins = []
        for tile in range(8):
            for pin in range(2):
                drop = 0.0020 + 0.0002 * tile - 0.0005 * pin
                pins.append((f"u_tile_{tile}", 100.0, 60.0 + TILE_PITCH * tile + 40.0 * pin, drop))
        for name, x, y, drop in pins + cells:
            volts = SUPPLY - drop if net == "VDD" else drop
            out.write(f"{name},{x:.3f},{y:.3f},{volts:.5f}\n")

# The die of the top with one M7 and one M9 strap per rail and one signal wire, for the tracks table.
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160002 862920 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 862920 )
  NEW M9 1600 + SHAPE STRIPE ( 23700 0 ) ( 23700 862920 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 7400 0 ) ( 7400 862920 )
  NEW M9 1600 + SHAPE STRIPE ( 26300 0 ) ( 26300 862920 ) ;
END SPECIALNETS
NETS 1 ;
- hdr_in_valid ( PIN hdr_in_valid ) ( u_input/r_valid_reg D )
  + ROUTED M4 ( 0 431460 ) ( 30000 * ) ;
END NETS
END DESIGN
"""
with open(os.path.join(HERE, "hed_top.def"), "w") as out:
    out.write(DEF)
