# SPARE GROUP
# The kit has no MUX2 cell, so the multiplexer's place is taken by the AO22 gate that a multiplexer is built from,
# with an inverter of the group on its select.
set spare_kinds {
    flop_0      DFFHQNx1_ASAP7_75t_L
    inverter_0  INVx1_ASAP7_75t_L
    nand        NAND2x1_ASAP7_75t_L
    aoi         AOI22x1_ASAP7_75t_L
    tie         TIELOx1_ASAP7_75t_L
    oai         OAI22x1_ASAP7_75t_L
    nor         NOR2x1_ASAP7_75t_L
    mux         AO22x1_ASAP7_75t_L
    inverter_1  INVx1_ASAP7_75t_L
    flop_1      DFFHQNx1_ASAP7_75t_L
}

# place_spares COLUMNS ROWS
# Puts one group at the centre of each cell of a COLUMNS by ROWS grid over the core, in the free row nearest to it.
# A group whose grid cell has no free row span long enough is left out. Every input of a group, the flip-flops' CLK
# and D included, is tied low by the group's tie cell on net spare_<group>_low, and every output stays open.
proc place_spares {columns rows} {
    global spare_kinds
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]

    # GROUP WIDTH
    set width 0
    foreach {kind master_name} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the libraries"
        }
        set width [expr {$width + [$master getWidth]}]
    }

    # OBSTACLES
    # Macros with their halos and placement blockages. Rows are often cut around macros already, but a row that
    # runs under one must not take a group.
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # GRID
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set group 0
    set placed 0
    set cells 0
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set centre_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]

            # NEAREST FREE ROW SPAN
            # The span must stay inside this grid cell, so that the groups keep their spacing.
            set best {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {abs($row_y - $centre_y) > $pitch_y / 2.0 || [$box dx] < $width} {
                    continue
                }
                set site [[$row getSite] getWidth]
                set x [expr {round($centre_x - $width / 2.0)}]
                set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
                set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
                if {abs($x + $width / 2.0 - $centre_x) > $pitch_x / 2.0} {
                    continue
                }
                set free 1
                foreach obstacle $obstacles {
                    lassign $obstacle x_low y_low x_high y_high
                    if {$x < $x_high && $x + $width > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set cost [expr {abs($row_y - $centre_y) + abs($x + $width / 2.0 - $centre_x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x [$box yMin] [$row getOrient]]
                }
            }
            if {$best eq ""} {
                puts [format "spares: no free row near %.2f %.2f, group left out" \
                    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
                continue
            }
            lassign $best cost x y orient

            # CELLS AND TIE NET
            set net [odb::dbNet_create $block spare_${group}_low]
            set members {}
            foreach {kind master_name} $spare_kinds {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master spare_${group}_$kind]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                        continue
                    }
                    if {$kind eq "tie" || [$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
                if {![string match flop_* $kind]} {
                    lappend members spare_${group}_$kind
                }
                incr cells
            }

            # KEPT FROM REPAIR
            # The tie net is kept whole, or repair would split its loads over new tie cells that no script finds by
            # name. The flip-flops are left out, since the tie net already holds their pins and no timing path
            # passes through them.
            set_dont_touch [get_cells $members]
            set_dont_touch [get_nets spare_${group}_low]
            incr group
            incr placed
        }
    }
    global_connect
    puts "spares: $placed groups of [expr {[llength $spare_kinds] / 2}] cells, $cells cells"
    return $placed
}
