# PORT ARCS
# With every port budget 0 at the edge of its clock's port, the slack of the worst path from an input or to an
# output stands for one arc: the input's setup or hold time, or the output's clock-to-output time. One line a
# port and arc: port, arc and slack in ps.
proc write_port_arcs {file} {
  set stream [open $file w]
  foreach {direction option arcs} {input -from {setup hold} output -to {clock_to_output_max clock_to_output_min}} {
    foreach name [lsort [lmap port [get_ports -quiet *] { get_full_name $port }]] {
      set port [get_ports $name]
      if {[get_property $port direction] ne $direction} continue
      foreach side {max min} arc $arcs {
        set worst ""
        foreach path [find_timing_paths -path_delay $side $option $port -group_path_count 1000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst ne ""} { puts $stream [join [list $name $arc [format %.3f $worst]] \t] }
      }
    }
  }
  close $stream
}

# The slews that the model session read at each input, set as ideal transitions at the port
proc set_port_slews {file} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
  close $stream
}
