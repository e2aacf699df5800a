# wire resistance and capacitance as the kit's own flow settings give them
# Via resistance stays as the technology LEF gives it, 20 ohms a cut from Via1 to Via4. The kit's flow settings
# give a tenth of that, which made extracted delays shorter than sign-off's.
set kit_settings [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
set layer_rc {}
foreach line [split [read $kit_settings] \n] {
  if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
    dict set layer_rc $layer $kind $value
  }
}
close $kit_settings
if {[dict size $layer_rc] < 5} {
  error "the kit's layer resistance and capacitance were not found"
}
dict for {layer values} $layer_rc {
  set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
}
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
