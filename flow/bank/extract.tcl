set kit $::env(KIT_DIR)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology LEF gives no via resistance, so each cut takes the
# figure of the kit's RC settings, in ohms, as sign-off does.
set settings [open $kit/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "extract: no via resistance in $kit/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
