foreach name {CHECK_LEVEL CHECK_STAGE CHECK_DEF CHECK_SETTINGS CHECK_LEFS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set (CHECK_LEVEL, CHECK_STAGE, CHECK_DEF, CHECK_SETTINGS, CHECK_LEFS and FLOW_HOME are needed)"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {partition top}} {
    puts "FAIL inputs: CHECK_LEVEL is $level, not partition or top"
    exit 1
}
set stage $::env(CHECK_STAGE)
if {$stage ni {5_place 8_final}} {
    puts "FAIL inputs: CHECK_STAGE is $stage, not 5_place or 8_final"
    exit 1
}
set routed [expr {$stage eq "8_final"}]

set passed 0
set failed 0
proc judge {rule problems {detail ""}} {
    if {[llength $problems]} {
        incr ::failed
        set shown [lrange $problems 0 4]
        set more [expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]
        puts "FAIL $rule: [join $shown {; }]$more"
    } else {
        incr ::passed
        puts "PASS $rule[expr {$detail eq "" ? "" : ": $detail"}]"
    }
}

# SETTINGS
# Reads the level's make includes in order, so that a later file overrides an
# earlier one as make does: NAME := VALUE, with or without export, continued
# over lines that end in a backslash.
set settings [dict create]
foreach settings_file $::env(CHECK_SETTINGS) {
    if {![file readable $settings_file]} {
        puts "FAIL inputs: the settings file $settings_file cannot be read"
        exit 1
    }
    set file [open $settings_file]
    set text [regsub -all {\\\n} [read $file] " "]
    close $file
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*([:?]?)=\s*(.*?)\s*$} $line -> name operator value]
            && !($operator eq "?" && [dict exists $settings $name])} {
            dict set settings $name $value
        }
    }
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        return ""
    }
    return [dict get $::settings $name]
}

# TARGETS
set top_layer [expr {$level eq "partition" ? "M6" : "M7"}]
set utilization_start 53.0
set utilization_most 65.0
set channel_most 12.0
set slvt_share_most 25.0
set chain_spread_most 5.0
set hop_most 40.0
set partition_chains 8

# DESIGN
set tech_lef [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef] 0]
read_lef $tech_lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

# The layout tool writes SOFT beside PARTIAL on a blockage, which the DEF reader
# refuses. Only the density counts here, so SOFT is dropped from a copy.
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set copy [file tempfile copy_name check_placed.def]
puts -nonewline $copy [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} $text]
close $copy
unset text
read_def $copy_name
file delete $copy_name

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}

# Spare cells are known by name. They take room but are no part of the
# design's function, so the size figures count them apart.
set spares {}
set design_cells $cells
if {[setting SPARE_AREAS] ne ""} {
    set design_cells {}
    foreach inst $cells {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend design_cells $inst
        }
    }
}

proc area {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {x y box} {
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# ROUTING LAYERS
set problems {}
set most [$tech findLayer $top_layer]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER} {
    set layer [$tech findLayer [setting $name]]
    if {$layer eq "NULL"} {
        lappend problems "$name is '[setting $name]', not a layer"
    } elseif {[$layer getRoutingLevel] > [$most getRoutingLevel]} {
        lappend problems "$name is [setting $name], above $top_layer"
    }
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer && ![llength $problems]} {
    lappend problems "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$most getRoutingLevel]} {
                lappend problems "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}
judge routing_layers $problems "signals and pins on $top_layer or below"

# UTILIZATION
# The floorplan sizes the partition's core for 53% and keeps its height. Scan
# flops and repair add cells, so the placed share may grow, within a limit
# that leaves room for the clock tree, hold buffers and routing. Fill and
# decap cells are physical only and count neither here nor in the SLVT share.
if {$level eq "partition"} {
    set problems {}
    if {[setting CORE_UTILIZATION] eq "" || [setting CORE_UTILIZATION] != $utilization_start} {
        lappend problems "CORE_UTILIZATION is '[setting CORE_UTILIZATION]', not [format %g $utilization_start]"
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used [expr {100.0 * ([area $cells] + [area $macros]) / $core_area}]
    if {$used < $utilization_start - 1.0 || $used > $utilization_most} {
        lappend problems [format "cells and macros fill %.1f%% of the core (%g to %g)" $used [expr {$utilization_start - 1.0}] $utilization_most]
    }
    set detail [format "%.1f%% %s, from a start of %g%%" $used [expr {$routed ? "routed" : "placed"}] $utilization_start]
    if {[llength $spares]} {
        append detail [format ", with the %d spare cells' %.1f um2 counted in since they take room" [llength $spares] [area $spares]]
    }
    judge utilization $problems $detail
}

# SLVT SHARE
set problems {}
set slvt 0
foreach inst $design_cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $design_cells] ? 100.0 * $slvt / [llength $design_cells] : 0.0}]
if {![llength $design_cells]} {
    lappend problems "no standard cells placed"
} elseif {$share > $slvt_share_most} {
    lappend problems [format "%d of %d cells are SLVT (%.1f%%, at most %g%%)" $slvt [llength $design_cells] $share $slvt_share_most]
}
set detail [format "%.1f%% of %d cells" $share [llength $design_cells]]
if {[llength $spares]} {
    append detail ", [llength $spares] spare cells apart"
}
judge slvt_share $problems $detail

# PIN SIDES
proc side_of {bterm} {
    global die
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        return unplaced
    }
    lassign [centre [$bpin getBBox]] x y
    set gaps [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side ""
    set least ""
    foreach {name gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set side $name
            set least $gap
        }
    }
    return $side
}

if {$level eq "partition"} {
    # The partition's own frame: the inner edge, toward the spine, is west.
    set sides {
        core_clk south scan_en south test_mode south
        ctl_in_* west lane_in_* west drain_out_* west status_out_* west
        ctl_out_* east lane_out_* east drain_in_* east status_in_* east
    }
} else {
    set sides {
        ing* north
        egr_* south core_clk south core_rst_n south
        ahb_* east jtag_* east scan_* east test_mode east fabric_clk east fabric_rst_n east
    }
}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    if {$level eq "partition" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> way chain]} {
        # Even chains enter at the inner edge and leave at the outer, odd chains the other way.
        set wanted [expr {($way eq "in") == ($chain % 2 == 0) ? "west" : "east"}]
    }
    foreach {pattern side} $sides {
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $side
        }
    }
    set found [side_of $bterm]
    if {$wanted eq ""} {
        lappend problems "$name has no edge in the floorplan"
    } elseif {$found ne $wanted} {
        lappend problems "$name is on the $found edge, not $wanted"
    }
}
judge pin_sides $problems "[llength [$block getBTerms]] pins"

# MACROS
set problems {}
set pin_channels {}
set sram_master fakeregfile_128x64
if {$level eq "partition"} {
    # Each macro's pins lie on its west edge before orientation. The two macros of a
    # pair face their pin edges across one channel, so the flips are MY and R180
    # on the pair's west side and R0 and MX on its east side.
    set pin_side {R0 west MX west MY east R180 east}
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend srams $inst
        } else {
            lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a $sram_master"
        }
    }
    if {[llength $srams] != 8} {
        lappend problems "[llength $srams] $sram_master macros, not 8"
    }
    set north 0
    set south 0
    foreach inst $srams {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {![dict exists $pin_side $orient]} {
            lappend problems "[$inst getName] is turned to $orient"
            continue
        }
        if {abs([$box yMax] - [$core yMax]) <= $dbu} {
            incr north
        } elseif {abs([$box yMin] - [$core yMin]) <= $dbu} {
            incr south
        } else {
            lappend problems "[$inst getName] is on neither the north nor the south edge of the core"
        }
        set facing ""
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMin] != [$box yMin] || ![dict exists $pin_side [$other getOrient]]} {
                continue
            }
            if {[dict get $pin_side $orient] eq "east" && [dict get $pin_side [$other getOrient]] eq "west"} {
                set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            } elseif {[dict get $pin_side $orient] eq "west" && [dict get $pin_side [$other getOrient]] eq "east"} {
                set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
            } else {
                continue
            }
            if {$gap > 0 && $gap <= $channel_most} {
                set facing $other
                if {[dict get $pin_side $orient] eq "east"} {
                    lappend pin_channels [list [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
                }
            }
        }
        if {$facing eq ""} {
            lappend problems "[$inst getName] ($orient) faces no macro across a pin channel of $channel_most um or less"
        }
    }
    if {$north != 4 || $south != 4} {
        lappend problems "$north macros on the north edge and $south on the south, not 4 and 4"
    }
    judge macro_orientation $problems "[llength $srams] macros in facing pairs"
} else {
    # Partitions west of the spine are mirrored, so that every inner edge faces it.
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "ecr_partition"} {
            lappend partitions [list $inst [[$inst getBBox] xMin]]
        } else {
            lappend problems "[$inst getName] is a [[$inst getMaster] getName] at the top"
        }
    }
    set partitions [lmap pair [lsort -integer -index 1 $partitions] {lindex $pair 0}]
    if {[llength $partitions] != 6} {
        lappend problems "[llength $partitions] partitions, not 6"
    }
    set index 0
    foreach inst $partitions {
        set wanted [expr {$index < [llength $partitions] / 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            lappend problems "[$inst getName] is [$inst getOrient], not $wanted"
        }
        if {[[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
            lappend problems "[$inst getName] is out of the row"
        }
        incr index
    }
    judge macro_orientation $problems "[llength $partitions] partitions, west half mirrored"
}

# KEEP-OUTS
set problems {}
if {$level eq "partition"} {
    # No cell in a macro's halo, and a partial blockage over every pin channel.
    set halo [expr {round([setting MACRO_ROW_HALO] * $dbu)}]
    if {[setting MACRO_ROW_HALO] eq ""} {
        lappend problems "MACRO_ROW_HALO is not set"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        foreach cell [concat $cells $physical] {
            set other [$cell getBBox]
            if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
                lappend problems "[$cell getName] lies in the halo of [$inst getName]"
            }
        }
    }
    # The pin channels' density limits serve placement only. The clock tree
    # stage lifts them for the macros' hold buffers.
    set density_most [setting MACRO_CHANNEL_DENSITY]
    foreach inst [expr {$routed ? {} : $macros}] {
        set box [$inst getBBox]
        if {[dict get $pin_side [$inst getOrient]] ne "east"} {
            continue
        }
        lassign [centre $box] x y
        set probe_x [expr {[$box xMax] + $dbu}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[inside $probe_x $y $area] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $density_most} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "the pin channel east of [$inst getName] has no partial blockage of $density_most% or less"
        }
    }
    judge keep_outs $problems [expr {$routed ? "halo [setting MACRO_ROW_HALO] um, pin channel limits lifted after placement" \
        : "halo [setting MACRO_ROW_HALO] um, pin channels at [setting MACRO_CHANNEL_DENSITY]% or less"}]
} else {
    # The plain channels between partitions hold the lockup latches with their
    # clock leaf buffer, and the ties of lane inputs on the partition edges that
    # face them (the outer partitions' unused lane slots).
    set channels {}
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        if {$index == [llength $partitions] / 2} {
            continue
        }
        set west [[lindex $partitions [expr {$index - 1}]] getBBox]
        set east [[lindex $partitions $index] getBBox]
        lappend channels [list [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
    }
    set edge_gap [expr {$dbu / 10}]
    set channel_ties 0
    foreach cell $cells {
        lassign [centre [$cell getBBox]] x y
        set master_name [[$cell getMaster] getName]
        foreach channel $channels {
            lassign $channel x1 x2 y1 y2
            if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2) || [string match DLL* $master_name]} {
                continue
            }
            set loads {}
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {$load ne $output} {
                            lappend loads $load
                        }
                    }
                }
            }
            if {[string match BUF* $master_name] && [llength $loads] > 0} {
                # A clock leaf buffer may serve the latches of its own channel.
                foreach load $loads {
                    lassign [centre [[$load getInst] getBBox]] load_x load_y
                    if {![string match DLL* [[[$load getInst] getMaster] getName]] || $load_x <= $x1 || $load_x >= $x2} {
                        lappend problems "buffer [$cell getName] in a channel drives [[$load getInst] getName], not a latch of that channel"
                    }
                }
                continue
            }
            if {![string match TIE* $master_name] || [llength $loads] == 0} {
                lappend problems "[$cell getName] ($master_name) lies in a channel between partitions"
                continue
            }
            # A tie may serve lane inputs on the partition edges facing the channel.
            set wrong 0
            foreach load $loads {
                set pin_box [$load getBBox]
                set pin_name [[$load getMTerm] getName]
                set facing [expr {abs([$pin_box xMax] - $x1) <= $edge_gap || abs([$pin_box xMin] - $x2) <= $edge_gap}]
                if {![[[$load getInst] getMaster] isBlock] || ![string match lane_in* $pin_name] || !$facing} {
                    lappend problems "tie [$cell getName] in a channel serves [[$load getInst] getName]/$pin_name, not a lane input facing it"
                    incr wrong
                }
            }
            if {$wrong == 0} {
                incr channel_ties
            }
        }
    }
    judge keep_outs $problems "[llength $channels] channels with lockup latches, their clock leaves and $channel_ties lane ties only"

    # CHANNELS
    set problems {}
    foreach channel $channels {
        lassign $channel x1 x2
        set width [um [expr {$x2 - $x1}]]
        if {$width <= 0 || $width > $channel_most} {
            lappend problems [format "channel at x = %.1f um is %.1f um wide (at most %g)" [um $x1] $width $channel_most]
        }
    }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {$ratio < 4.5 || $ratio > 5.5} {
        lappend problems [format "the strip is %.2f to 1, not about 5 to 1" $ratio]
    }
    judge channels $problems [format "%d plain channels, strip %.2f to 1" [llength $channels] $ratio]
}

# SCAN CHAINS
# Follows each chain from its scan input through buffers, inverters and segment
# selects, from a flop's QN to the next scan input, a lockup latch, a partition
# or a scan output.
proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}
proc is_lockup {inst} {
    return [string match DLL* [[$inst getMaster] getName]]
}
# Repair also uses the kit's clock inverters (CKINVDC) as inverting repeaters.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]
}
# The select after a spine segment passes its A2 input while scan enable is high.
proc is_segment_select {inst} {
    return [string match AO22* [[$inst getMaster] getName]]
}

# The next links of the chain on a net: {kind object}.
proc links_on {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_lockup $inst] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_repeater $inst] || ([is_segment_select $inst] && $pin eq "A2")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port that reaches a register, through buffers and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc place_of {object} {
    if {[string match *dbBTerm* $object]} {
        return [centre [[lindex [$object getBPins] 0] getBBox]]
    }
    return [centre [$object getBBox]]
}

set problems {}
set excluded [setting SCAN_EXCLUDE]
set partition_chain ""
if {$level eq "top"} {
    if {![info exists ::env(CHECK_PARTITION_CHAIN)] || ![string is integer -strict $::env(CHECK_PARTITION_CHAIN)]} {
        lappend problems "CHECK_PARTITION_CHAIN (flops on each chain of a partition) is needed at the top"
    } else {
        set partition_chain $::env(CHECK_PARTITION_CHAIN)
    }
}
set chain_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chain_inputs [list $chain $bterm]
    }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
if {$level eq "partition" && [llength $chain_inputs] != $partition_chains} {
    lappend problems "[llength $chain_inputs] scan inputs, not $partition_chains"
}
if {$level eq "partition" && [setting SCAN_CHAINS] ne $partition_chains} {
    lappend problems "SCAN_CHAINS is '[setting SCAN_CHAINS]', not $partition_chains"
}
if {$level eq "top" && [llength $chain_inputs] < $partition_chains} {
    lappend problems "[llength $chain_inputs] scan inputs, fewer than the $partition_chains that pass the partitions"
}

set on_chain [dict create]
set lengths {}
set longest_hop 0.0
foreach pair $chain_inputs {
    lassign $pair chain bterm
    set net [$bterm getNet]
    set point [place_of $bterm]
    set clock ""
    set latched 1
    set from_block 0
    set length 0
    set blocks 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set links [links_on $net]
        if {[llength $links] != 1} {
            lappend problems "chain $chain forks or stops after [expr {$step == 0 ? [$bterm getName] : $last}] ([llength $links] next links)"
            break
        }
        lassign [lindex $links 0] kind object
        set next_point [place_of [expr {$kind eq "block" ? [$object getInst] : $object}]]
        set hop [um [expr {abs([lindex $next_point 0] - [lindex $point 0]) + abs([lindex $next_point 1] - [lindex $point 1])}]]
        if {$level eq "partition" && $hop > $hop_most} {
            lappend problems [format "chain %d has a hop of %.1f um into %s" $chain $hop [expr {$kind eq "port" ? [$object getName] : [[expr {$kind eq "block" ? [$object getInst] : $object}] getName]}]]
        }
        set longest_hop [expr {max($longest_hop, $hop)}]
        set point $next_point
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends at [$object getName]"
            }
            set ended 1
            break
        }
        if {$kind eq "latch"} {
            set latched 1
            set from_block 0
            set last [$object getName]
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            if {!$latched} {
                lappend problems "chain $chain enters [$inst getName] with no lockup latch before it"
            }
            regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> inner
            set exit [$inst findITerm "scan_out\[$inner\]"]
            if {$exit eq "NULL"} {
                lappend problems "chain $chain finds no scan_out\[$inner\] on [$inst getName]"
                break
            }
            incr length [expr {$partition_chain eq "" ? 0 : $partition_chain}]
            incr blocks
            set clock core_clk
            set latched 0
            set from_block 1
            set last [$inst getName]
            set net [$exit getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            lappend problems "chain $chain meets $name again, which is on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        set flop_clock [clock_root $object]
        if {$from_block && !$latched} {
            lappend problems "chain $chain leaves a partition into $name with no lockup latch"
        } elseif {$clock ne "" && $flop_clock ne $clock && !$latched} {
            lappend problems "chain $chain passes from $clock to $flop_clock at $name with no lockup latch"
        }
        set from_block 0
        set clock $flop_clock
        set latched 0
        incr length
        set last $name
        set net [output_net $object]
    }
    if {$ended} {
        lappend lengths $length
    }
    if {$level eq "top" && $chain < $partition_chains && $blocks != 6} {
        lappend problems "chain $chain passes $blocks partitions, not 6"
    }
}

# Every flop but those the flow keeps off scan is a scan flop on one chain.
foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kept 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {[is_scan_flop $inst] && ![dict exists $on_chain $name]} {
        lappend problems "$name is on no chain"
    } elseif {[string match DFF* $master] && !$kept} {
        lappend problems "$name is a $master, which has no scan input"
    }
}

set detail ""
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > $chain_spread_most} {
        lappend problems "chains hold $shortest to $longest flops, more than $chain_spread_most% apart"
    }
    set detail [format "%d chains of %d to %d flops, longest hop %.1f um" [llength $lengths] $shortest $longest $longest_hop]
}
judge scan_chains $problems $detail

# SPARE CELLS
# Clusters are planned as the insertion step plans them: the centres of an
# even grid of columns x rows over each logic area, named spare_<area><NN>.
proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

if {[setting SPARE_AREAS] ne ""} {
    set problems {}
    set mix [setting SPARE_MIX]
    set tie_master [setting SPARE_TIE]
    set clocks [setting SPARE_CLOCKS]
    set reach [setting SPARE_REACH]
    set drift_most [setting SPARE_DRIFT]
    set areas [setting SPARE_AREAS]
    foreach name {SPARE_MIX SPARE_TIE SPARE_CLOCKS SPARE_REACH SPARE_DRIFT} {
        if {[setting $name] eq ""} {
            lappend problems "$name is not set"
        }
    }
    if {[llength $areas] % 7 != 0 || [llength $clocks] % 2 != 0} {
        lappend problems "SPARE_AREAS needs seven words an area and SPARE_CLOCKS two"
        set areas {}
        set clocks {}
    }
    foreach {area x0 y0 x1 y1 columns rows} $areas {
        foreach number [list $x0 $y0 $x1 $y1] {
            if {![string is double -strict $number]} {
                lappend problems "SPARE_AREAS gives '$number' for a corner of $area"
                set areas {}
            }
        }
        if {![string is integer -strict $columns] || ![string is integer -strict $rows] || $columns < 1 || $rows < 1} {
            lappend problems "SPARE_AREAS gives $columns x $rows clusters for $area"
            set areas {}
        }
    }
    foreach name {SPARE_REACH SPARE_DRIFT} {
        if {[setting $name] ne "" && ![string is double -strict [setting $name]]} {
            lappend problems "$name is '[setting $name]', not a length in um"
            set reach 0
            set drift_most 0
        }
    }

    # Planned sites
    set sites {}
    foreach {area x0 y0 x1 y1 columns rows} $areas {
        if {![dict exists $clocks $area]} {
            lappend problems "SPARE_CLOCKS names no clock for the area $area"
        }
        set index 0
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {round(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}]
                set y [expr {round(($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
                lappend sites [list [format "spare_%s%02d" $area $index] $area $x $y]
                incr index
            }
        }
    }

    # Keep-outs of the sites
    set halo [expr {[string is double -strict [setting MACRO_ROW_HALO]] ? round([setting MACRO_ROW_HALO] * $dbu) : 0}]
    set macro_boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            foreach box [$region getBoundaries] {
                lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # The west margin at the top holds only the ties beside the west
    # partition's pins, so it needs no spares.
    set west_margin {}
    if {$level eq "top" && [llength $partitions]} {
        set first [[lindex $partitions 0] getBBox]
        set west_margin [list [list [$die xMin] [$first yMin] [$first xMin] [$first yMax]]]
    }

    # Clusters
    set members [dict create]
    foreach site $sites {
        dict set members [lindex $site 0] {}
    }
    foreach inst $spares {
        set name [$inst getName]
        set found ""
        foreach site $sites {
            if {[string first "[lindex $site 0]_" $name] == 0} {
                set found [lindex $site 0]
            }
        }
        if {$found eq ""} {
            lappend problems "$name belongs to no planned cluster"
        } else {
            dict lappend members $found $inst
        }
    }

    set clusters {}
    set worst_drift 0.0
    set worst_drift_cluster ""
    set cluster_lines {}
    foreach site $sites {
        lassign $site cluster area site_x site_y
        set insts [dict get $members $cluster]

        foreach box $macro_boxes {
            if {[inside_any $site_x $site_y [list $box]]} {
                lappend problems "the site of $cluster lies in [lindex $box 4] or its halo"
            }
        }
        if {[inside_any $site_x $site_y $fences]} {
            lappend problems "the site of $cluster lies in a channel fence"
        }
        if {[inside_any $site_x $site_y $pin_channels]} {
            lappend problems "the site of $cluster lies in a pin channel"
        }
        if {![llength $insts]} {
            lappend problems "$cluster is missing"
            continue
        }

        set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
        if {$masters ne [lsort $mix]} {
            set extra $masters
            set lacking {}
            foreach master $mix {
                set at [lsearch -exact $extra $master]
                if {$at < 0} {
                    lappend lacking $master
                } else {
                    set extra [lreplace $extra $at $at]
                }
            }
            lappend problems "$cluster differs from SPARE_MIX ([expr {[llength $extra] ? "has [join $extra {, }]" : "has nothing extra"}],\
                [expr {[llength $lacking] ? "lacks [join $lacking {, }]" : "lacks nothing"}])"
        }

        set sum_x 0.0
        set sum_y 0.0
        set tie_net NULL
        foreach inst $insts {
            set master_name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_R $master_name]} {
                lappend problems "[$inst getName] is a $master_name, not RVT"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend problems "[$inst getName] is [$inst getPlacementStatus], not FIXED"
            }
            lassign [centre [$inst getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {$master_name eq $tie_master} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set tie_net [$iterm getNet]
                    }
                }
            }
        }
        set centre_x [expr {$sum_x / [llength $insts]}]
        set centre_y [expr {$sum_y / [llength $insts]}]
        set drift [um [expr {hypot($centre_x - $site_x, $centre_y - $site_y)}]]
        if {$drift > $drift_most} {
            lappend problems [format "%s lies %.2f um from its site (at most %g)" $cluster $drift $drift_most]
        }
        if {$drift >= $worst_drift} {
            set worst_drift $drift
            set worst_drift_cluster $cluster
        }
        lappend clusters [list $cluster $centre_x $centre_y]
        lappend cluster_lines [format "%s %.3f %.3f %.3f %.3f %.3f" $cluster [um $site_x] [um $site_y] [um $centre_x] [um $centre_y] $drift]

        # A cluster planned in a region stays in its group.
        set site_region NULL
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$site_x >= [$box xMin] && $site_x < [$box xMax] && $site_y >= [$box yMin] && $site_y < [$box yMax]} {
                    set site_region $region
                }
            }
        }
        if {$site_region ne "NULL"} {
            foreach inst $insts {
                if {[$inst getRegion] ne $site_region} {
                    lappend problems "[$inst getName] is outside the group of [$site_region getName], where its cluster is planned"
                }
            }
        }

        # The flop's data input is tied, and its clock comes from its area's port.
        set clock_port [expr {[dict exists $clocks $area] ? [dict get $clocks $area] : ""}]
        foreach inst $insts {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                continue
            }
            set data_pin [$inst findITerm D]
            if {$tie_net eq "NULL" || $data_pin eq "NULL" || [$data_pin getNet] ne $tie_net} {
                lappend problems "[$inst getName] has its D off the tie net of $cluster"
            }
            set root [clock_root $inst]
            if {$root ne $clock_port} {
                lappend problems "[$inst getName] is clocked from '$root', not $clock_port"
            }
        }
    }

    # Reach: every logic cell within SPARE_REACH of a cluster, but for those in
    # channel fences, in pin channels and in the top's west margin.
    set left_out [dict create fence 0 pin_channel 0 west_margin 0]
    set left_lines {}
    set reach_lines {}
    set beyond 0
    set worst_reach 0.0
    set worst_cell ""
    foreach inst $design_cells {
        lassign [centre [$inst getBBox]] x y
        set place ""
        if {[inside_any $x $y $fences]} {
            set place fence
        } elseif {[inside_any $x $y $pin_channels]} {
            set place pin_channel
        } elseif {[inside_any $x $y $west_margin]} {
            set place west_margin
        }
        if {$place ne ""} {
            dict incr left_out $place
            lappend left_lines [format "%s %.3f %.3f %s" [$inst getName] [um $x] [um $y] $place]
            continue
        }
        set nearest ""
        set least ""
        foreach cluster $clusters {
            lassign $cluster name cluster_x cluster_y
            set gap [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
            if {$least eq "" || $gap < $least} {
                set least $gap
                set nearest $name
            }
        }
        if {$nearest eq ""} {
            continue
        }
        set least [um $least]
        lappend reach_lines [list [$inst getName] [um $x] [um $y] $nearest $least]
        if {$least > $reach} {
            incr beyond
        }
        if {$least >= $worst_reach} {
            set worst_reach $least
            set worst_cell [$inst getName]
        }
    }
    if {![llength $clusters]} {
        lappend problems "no cluster is placed"
    } elseif {$beyond} {
        lappend problems [format "%d logic %s further than %g um from a cluster, up to %.1f um (%s)" \
            $beyond [expr {$beyond == 1 ? "cell lies" : "cells lie"}] $reach $worst_reach $worst_cell]
    }

    if {[info exists ::env(CHECK_SPARE_REPORT)] && $::env(CHECK_SPARE_REPORT) ne ""} {
        set report [open $::env(CHECK_SPARE_REPORT) w]
        puts $report "# cluster planned_x_um planned_y_um centre_x_um centre_y_um drift_um"
        puts $report [join $cluster_lines "\n"]
        puts $report "# cell x_um y_um nearest_cluster distance_um"
        foreach line [lsort -real -decreasing -index 4 $reach_lines] {
            puts $report [format "%s %.3f %.3f %s %.3f" {*}$line]
        }
        puts $report "# left out: cell x_um y_um place"
        puts $report [join $left_lines "\n"]
        close $report
    }

    judge spares $problems [format "%d clusters of %d cells, worst drift %.2f um (%s), worst reach %.1f um at %s, %d logic cells measured,\
        %d left out (%d in channel fences, %d in pin channels, %d in the west margin)" \
        [llength $clusters] [llength $spares] $worst_drift $worst_drift_cluster $worst_reach $worst_cell [llength $reach_lines] \
        [tcl::mathop::+ {*}[dict values $left_out]] [dict get $left_out fence] [dict get $left_out pin_channel] [dict get $left_out west_margin]]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
