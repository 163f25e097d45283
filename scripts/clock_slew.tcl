set mode [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "?"}]
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "?"}]
set label "clock slew $mode $corner"

proc fail {reason} {
    puts "$::label: FAIL $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc readable {what path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "no $what at $path"
    }
    return $path
}

# INPUTS
set top [setting SLEW_TOP]
set block [setting SLEW_BLOCK]
set instances [setting SLEW_INSTANCES]
set physical_cells [expr {[info exists ::env(SLEW_PHYSICAL_CELLS)] ? $::env(SLEW_PHYSICAL_CELLS) : ""}]
set libraries [setting SLEW_LIBS]
foreach library $libraries {
    readable Liberty $library
}
set top_netlist [readable netlist [setting SLEW_TOP_NETLIST]]
set block_netlist [readable netlist [setting SLEW_BLOCK_NETLIST]]
set top_sdc [readable SDC [setting SLEW_SDC]]
set block_sdc [readable SDC [setting SLEW_BLOCK_SDC]]
set top_spef [readable SPEF [setting SLEW_TOP_SPEF]]
set block_spef [readable SPEF [setting SLEW_BLOCK_SPEF]]
set report_dir [setting SLEW_REPORTS]
file mkdir $report_dir

# Time in the constraints' units, as picoseconds.
proc picoseconds {value} {
    return [expr {$value * [sta::unit_scale time] / 1e-12}]
}

# CLOCK-PATH LIMITS
# Each level's constraints are read as they stand, and every set_max_transition
# that binds a clock's own path is noted by level, clock and edge. A limit on a
# clock without -clock_path or -data_path binds both.
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags {}
    set words {}
    foreach word $args {
        if {$word in {-clock_path -data_path -rise -fall}} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    lassign $words value objects
    if {"-data_path" ni $flags || "-clock_path" in $flags} {
        set edges {}
        foreach edge {rise fall} {
            if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
                lappend edges $edge
            }
        }
        foreach object $objects {
            if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
                foreach edge $edges {
                    set key [list $::level [get_name $object] $edge]
                    set limit [picoseconds $value]
                    if {![dict exists $::limits $key] || $limit < [dict get $::limits $key]} {
                        dict set ::limits $key $limit
                    }
                }
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

proc read_constraints {sdc} {
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        puts stderr $::errorInfo
        fail "$sdc stops: [lindex [split $message "\n"] 0]"
    }
    if {![llength [all_clocks]]} {
        fail "$sdc creates no clock"
    }
}

proc read_parasitics {} {
    foreach {path design} [list $::top_spef $::top $::block_spef $::block] {
        set file [open $path]
        set named ""
        while {$named eq "" && [gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
            regexp {^\*DESIGN\s+"?([^"\s]*)"?\s*$} $line -> named
        }
        close $file
        if {$named ne $design} {
            fail "$path describes '$named', not $design"
        }
    }
    read_spef $::top_spef
    foreach instance $::instances {
        read_spef -path $instance $::block_spef
    }
}

proc measure {} {
    # LIBRARIES
    foreach library $::libraries {
        read_liberty $library
    }
    read_verilog $::block_netlist
    read_verilog $::top_netlist

    # BLOCK LIMITS
    # The block is linked alone only to read its own constraints. Linking the
    # top afterwards drops them, along with every other setting of the block.
    link_design $::block
    set ::level block
    read_constraints $::block_sdc

    # DESIGN
    link_design -hier $::top
    set copies {}
    set masters {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            if {[get_property $cell ref_name] eq $::block} {
                lappend copies [get_full_name $cell]
            }
        } else {
            dict set masters [get_property $cell ref_name] 1
        }
    }
    if {[lsort $copies] ne [lsort $::instances]} {
        fail "the netlist holds $::block as {$copies}, not as {$::instances}"
    }
    set boxes {}
    foreach master [dict keys $masters] {
        if {[llength [get_lib_cells -quiet */$master]]} continue
        set physical 0
        foreach pattern $::physical_cells {
            if {[string match $pattern $master]} {
                set physical 1
            }
        }
        if {!$physical} {
            lappend boxes $master
        }
    }
    if {[llength $boxes]} {
        fail "[llength $boxes] masters are neither modules nor library cells: [lrange [lsort $boxes] 0 4]"
    }

    # TOP LIMITS AND PARASITICS
    # As in flat timing, the wires are read again once the constraints' loads are set.
    read_parasitics
    set ::level top
    read_constraints $::top_sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            fail "clock [get_name $clock] is not propagated"
        }
    }
    read_parasitics

    # CLOCK NETWORK
    # Every pin and port on a net that a clock reaches: tree buffers, gates and
    # muxes on both sides, lockup latches, registers and macros.
    set pins [dict create]
    foreach net [sta::find_all_clk_nets] {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            dict set pins [get_full_name $port] $port
        }
    }
    if {![dict size $pins]} {
        fail "no pin is on a clock net"
    }
    check_annotation $pins

    # SLEWS
    set ::clock_pins $pins
    set ::pin_clocks [dict create]
    set rows {}
    set unlimited {}
    set unclocked {}
    dict for {name pin} $pins {
        set clocks [clocks_of $name]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        set levels [expr {[lindex [split $name /] 0] in $::instances ? {top block} : {top}}]
        foreach edge {rise fall} {
            set slew [picoseconds [get_property $pin slew_max_$edge]]
            set limit ""
            foreach clock $clocks {
                foreach level $levels {
                    set key [list $level $clock $edge]
                    if {[dict exists $::limits $key] && ($limit eq "" || [dict get $::limits $key] < $limit)} {
                        set limit [dict get $::limits $key]
                    }
                }
            }
            if {$limit eq ""} {
                lappend unlimited "$name ([join $clocks ,] $edge)"
            }
            lappend rows [list $name $edge $slew $limit [expr {$limit eq "" ? "" : $limit - $slew}]]
        }
    }
    if {[llength $unclocked]} {
        fail "[llength $unclocked] clock-net pins trace back to no clock, such as [lindex $unclocked 0]"
    }
    return [list [dict size $pins] $rows $unlimited]
}

# The names of the clocks on a clock-net pin. A clock gate whose enable is held
# constant passes no edge in the timer, so the pins behind it take the clocks
# at the gate's own clock input, found by walking back along the clock nets.
proc clocks_of {name} {
    if {[dict exists $::pin_clocks $name]} {
        return [dict get $::pin_clocks $name]
    }
    dict set ::pin_clocks $name {}
    set pin [dict get $::clock_pins $name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks] && [sta::object_type $pin] eq "Pin"} {
        set upstream {}
        if {[get_property $pin direction] eq "output"} {
            foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $other direction] eq "input" && [dict exists $::clock_pins [get_full_name $other]]} {
                    lappend upstream [get_full_name $other]
                }
            }
        } else {
            set net [get_nets -of_objects $pin]
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] eq "output"} {
                    lappend upstream [get_full_name $other]
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                lappend upstream [get_full_name $port]
            }
        }
        foreach other $upstream {
            if {[dict exists $::clock_pins $other]} {
                lappend clocks {*}[clocks_of $other]
            }
        }
    }
    set clocks [lsort -unique $clocks]
    dict set ::pin_clocks $name $clocks
    return $clocks
}

# A clock net's driver must carry parasitics, or its pins read an ideal slew.
# A driver counts only where its net has loads, as in flat timing.
proc check_annotation {pins} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set heading ""
    set missing {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set heading $kind
        } elseif {$heading ne "" && [regexp {^ (\S+)$} $line -> pin]} {
            if {[dict exists $pins $pin] && [loaded [dict get $pins $pin]]} {
                lappend missing "$pin ($heading)"
            }
        } else {
            fail "unparsed annotation line: $line"
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] clock nets lack parasitics: [lrange $missing 0 4]"
    }
}

proc loaded {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            return 1
        }
    }
    return 0
}

# RESULT
if {[catch { measure } result]} {
    puts stderr $::errorInfo
    fail "stopped: [lindex [split $result "\n"] 0]"
}
lassign $result pin_count rows unlimited
set by_slew [lsort -real -decreasing -index 2 $rows]
set limited [lsort -real -increasing -index 4 [lsearch -all -inline -not -index 3 $rows {}]]
set over [lmap row $limited {expr {[lindex $row 4] < 0 ? $row : [continue]}}]
set over_pins [llength [lsort -unique [lmap row $over {lindex $row 0}]]]

set report [open [file join $report_dir $mode.$corner.rpt] w]
puts $report "pin edge slew_ps limit_ps slack_ps"
foreach row [lrange [expr {[llength $limited] ? $limited : $by_slew}] 0 199] {
    lassign $row name edge slew limit slack
    puts $report [format "%s %s %.1f %s %s" $name $edge $slew \
        [expr {$limit eq "" ? "-" : [format %.1f $limit]}] [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
}
close $report

if {[llength $limited]} {
    lassign [lindex $limited 0] worst_name worst_edge worst_slew worst_limit
    set figures [format "worst %s %.1f ps against %.1f ps, %d pins, %d over" $worst_name $worst_slew $worst_limit \
        $pin_count $over_pins]
} else {
    lassign [lindex $by_slew 0] worst_name worst_edge worst_slew
    set figures [format "worst %s %.1f ps, no limit, %d pins" $worst_name $worst_slew $pin_count]
}
set problems {}
if {$over_pins} {
    lappend problems "$over_pins pins over their limit"
}
if {[llength $unlimited]} {
    lappend problems "[llength $unlimited] pin edges without a clock-path limit in the constraints, such as [lindex $unlimited 0]"
}
if {[llength $problems]} {
    puts "$label: $figures: FAIL [join $problems {; }]"
    exit 1
}
puts "$label: $figures: PASS"
exit 0
