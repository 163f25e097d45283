set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "?"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]
set label "flat $mode $corner"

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

# Reads the SPEF header up to the name map: the design's name and the hierarchy divider.
proc spef_header {path} {
    set file [open $path]
    set header {}
    while {[gets $file line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*(DESIGN|DIVIDER)\s+"?([^"\s]*)"?\s*$} $line -> key value]} {
            dict set header $key $value
        }
    }
    close $file
    foreach key {DESIGN DIVIDER} {
        if {![dict exists $header $key]} {
            fail "$path has no *$key line"
        }
    }
    return $header
}

# INPUTS
set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set instances [setting FLAT_INSTANCES]
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set clock_tree [expr {![info exists ::env(FLAT_CLOCK_TREE)] || $::env(FLAT_CLOCK_TREE) ne "0"}]
set unannotated_most [setting FLAT_UNANNOTATED]
set physical_cells [expr {[info exists ::env(FLAT_PHYSICAL_CELLS)] ? $::env(FLAT_PHYSICAL_CELLS) : ""}]
set libraries [setting FLAT_LIBS]
set top_netlist [readable netlist [setting FLAT_TOP_NETLIST]]
set block_netlist [readable netlist [setting FLAT_BLOCK_NETLIST]]
set sdc [readable SDC [setting FLAT_SDC]]
set spefs {}
if {!$no_spef} {
    dict set spefs "" [readable SPEF [setting FLAT_TOP_SPEF]]
    set block_spef [readable SPEF [setting FLAT_BLOCK_SPEF]]
    foreach instance $instances {
        dict set spefs $instance $block_spef
    }
}
set report_dir [setting FLAT_REPORTS]
file mkdir $report_dir
foreach library $libraries {
    readable Liberty $library
}

proc time_it {} {
    # LIBRARIES
    foreach library $::libraries {
        read_liberty $library
    }

    # DESIGN
    # Hierarchy is kept, so that each copy of the block takes its own parasitics by -path.
    read_verilog $::block_netlist
    read_verilog $::top_netlist
    link_design -hier $::top

    set masters {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            dict lappend masters hierarchy:[get_property $cell ref_name] [get_full_name $cell]
        } else {
            dict set masters [get_property $cell ref_name] 1
        }
    }
    set copies [expr {[dict exists $masters hierarchy:$::block] ? [dict get $masters hierarchy:$::block] : {}}]
    if {[lsort $copies] ne [lsort $::instances]} {
        fail "the netlist holds $::block as {$copies}, not as {$::instances}"
    }
    set boxes {}
    dict for {master found} $masters {
        if {[string match hierarchy:* $master]} continue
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

    # PARASITICS
    read_parasitics

    # CONSTRAINTS
    # The SDC finds its budgets from the registers' clock arrival, so it is read once
    # the wires are known, and the parasitics are read again after its loads.
    set ::clock_tree_built $::clock_tree
    uplevel #0 [list source $::sdc]
    if {![llength [all_clocks]]} {
        fail "$::sdc creates no clock"
    }
    foreach clock [all_clocks] {
        if {$::clock_tree && ![get_property $clock is_propagated]} {
            fail "clock [get_full_name $clock] is not propagated"
        }
    }
    typical_derates

    # The partition's own constraints leave its scan inputs untimed in mission
    # modes. Read flat, its scan inputs are module pins inside the path, so the
    # same exception is stated through them.
    if {$::mode in {func mbist}} {
        set scan_pins [get_pins -quiet u_part*/scan_in*]
        if {[llength $scan_pins]} {
            set_false_path -through $scan_pins
        }
    }
    read_parasitics
    check_annotation

    # SLACK
    set slack {}
    foreach side {max min} {
        set worst [worst_slack -$side]
        if {$worst > 1e20} {
            fail "no path is timed for [expr {$side eq "max" ? "setup" : "hold"}]"
        }
        dict set slack $side [list $worst [total_negative_slack -$side]]
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            > [file join $::report_dir $::mode.$::corner.$side.rpt]
    }
    return $slack
}

proc read_parasitics {} {
    dict for {instance path} $::spefs {
        set header [spef_header $path]
        set design [expr {$instance eq "" ? $::top : $::block}]
        if {[dict get $header DESIGN] ne $design} {
            fail "$path describes [dict get $header DESIGN], not $design"
        }
        if {[dict get $header DIVIDER] ne "/"} {
            fail "$path divides its hierarchy by [dict get $header DIVIDER], not /"
        }
        if {$instance eq ""} {
            read_spef $path
        } else {
            read_spef -path $instance $path
        }
    }
}

# The register file has a typical view only, so it takes the margin that the
# block's own constraints give it, which the top's do not repeat.
proc typical_derates {} {
    if {![info exists ::env(FLAT_TYPICAL_CELLS)] || [string trim $::env(FLAT_TYPICAL_CELLS)] eq ""} return
    lassign [setting FLAT_TYPICAL_DERATE] early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "FLAT_TYPICAL_DERATE is not an early and a late factor"
    }
    foreach master $::env(FLAT_TYPICAL_CELLS) {
        set cells [get_lib_cells -quiet */$master]
        if {![llength $cells]} {
            fail "no Liberty cell $master for its derate"
        }
        set_timing_derate -cell_delay -early $early $cells
        set_timing_derate -cell_delay -late $late $cells
    }
}

# A driver counts only where its net has loads: outputs left open carry no parasitics.
proc check_annotation {} {
    if {$::no_spef} return
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set heading ""
    set missing {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set heading $kind
        } elseif {$heading ne "" && [regexp {^ (\S+)$} $line -> pin]} {
            set found [get_pins -quiet $pin]
            if {![llength $found]} {
                set found [get_ports -quiet $pin]
            }
            if {[llength $found] != 1} {
                fail "no single pin $pin of the annotation report"
            }
            if {![llength [get_nets -quiet -of_objects $found]]} continue
            with_output_to_variable net { report_net $pin }
            if {![regexp {Number of loads: (\d+)} $net -> loads]} {
                fail "unparsed net report for $pin: [lindex [split $net "\n"] 0]"
            }
            if {$loads > 0} {
                lappend missing "$pin ($heading)"
            }
        } else {
            fail "unparsed annotation line: $line"
        }
    }
    if {[llength $missing] > $::unannotated_most} {
        fail "[llength $missing] loaded nets lack parasitics (at most $::unannotated_most): [lrange $missing 0 4]"
    }
    set ::unannotated [llength $missing]
}

# RESULT
set unannotated 0
if {[catch { time_it } slack]} {
    puts stderr $::errorInfo
    fail "stopped: [lindex [split $slack "\n"] 0]"
}
lassign [dict get $slack max] setup_worst setup_total
lassign [dict get $slack min] hold_worst hold_total
set verdict [expr {$setup_worst < 0 || $hold_worst < 0 ? "FAIL" : "PASS"}]
set caveats {}
if {$no_spef} {
    lappend caveats "ideal wires"
} elseif {$unannotated} {
    lappend caveats "$unannotated nets unannotated"
}
if {!$clock_tree} {
    lappend caveats "ideal clocks"
}
set note [expr {$no_spef || !$clock_tree ? ", not signoff" : ""}]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps%s%s: %s" $label \
    $setup_worst $setup_total $hold_worst $hold_total \
    [expr {[llength $caveats] ? " ([join $caveats {, }])" : ""}] $note $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
