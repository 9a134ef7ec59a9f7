# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set threshold_flavours {R L SL}
set ram_cells {fakeram_256x64}

proc liberty_files {corner} {
  set files {}
  foreach flavour $::threshold_flavours {
    set vt ${flavour}VT
    lappend files $::liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $::liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $::liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach ram $::ram_cells {
    lappend files $::liberty_dir/$ram.lib
  }
  return $files
}

proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $::threshold_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach ram $::ram_cells {
    read_lef $::platform_dir/lef/$ram.lef
  }
}

# One corner is read plainly; several become named corners for timing and repair
proc read_kit_liberty {corners} {
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
  }
}

proc apply_wire_rc {} {
  source $::platform_dir/setRC.tcl
  # M5 carries the clock trunks, so estimate the clock on it rather than on the platform's mean
  set_wire_rc -clock -layer M5
}

# CELL RULES
# The fractional drives crowd the pins, and the scan and gate cells come only from the netlist and the scan swap.
# DFFHQx4 and the falling-edge, asynchronous and latch cells have no scan twin.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set site_name asap7sc7p5t
