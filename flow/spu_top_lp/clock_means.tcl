# CLOCK MEANS
# The mean clock arrival at the registers, as the sign-off SDC procedure measures it, for each clock and corner
proc clock_means {} {
  set means {}
  foreach clock {clk pclk} {
    foreach corner {ss tt ff} {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }
  return $means
}

proc print_means {label means} {
  dict for {clock corners} $means {
    puts [format "%s %s: %s" $label $clock [join [lmap {corner time} $corners { format "%s %.1f ps" $corner $time }] ", "]]
  }
}
