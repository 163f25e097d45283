# PARASITICS FOR A LEVEL'S VIEWS
# The routed DEF is extracted with the kit's rules, as sign-off extracts it, and
# written as SPEF for the session that writes the timing views. On the 1.2 GHz
# grade's partition the layout tool's own extraction read 8.6% more wire
# capacitance than this one, which slowed every arc of the views and made them
# read hold better than flat timing did.
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "extract: $name is not set"
    exit 1
  }
  return $::env($name)
}

read_lef [need TECH_LEF]
foreach lef [concat [need SC_LEFS] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [need EXTRACT_DEF]

# The technology LEF gives cuts no resistance; the platform's RC settings give
# each in kilohms.
set rc [open [file join [need PLATFORM_DIR] setRC.tcl]]
set cuts 0
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      puts stderr "extract: no cut layer $name"
      exit 1
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $rc
if {!$cuts} {
  puts stderr "extract: no cut resistance in the platform's RC settings"
  exit 1
}

extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef [need EXTRACT_SPEF]
puts "extract: $cuts cut resistances, [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
