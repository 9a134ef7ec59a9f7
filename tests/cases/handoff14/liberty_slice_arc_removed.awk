# in_tvalid loses its setup arc from clk: the timing group with setup_rising in pin("in_tvalid") is left out
/^ *pin\("in_tvalid"\) \{/ { inside = 1 }
inside && /^ *timing\(\) \{/ { held = $0 "\n"; depth = 1; next }
held != "" {
  held = held $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    if (held ~ /timing_type : setup_rising;/) removed++
    else printf "%s", held
    held = ""
  }
  next
}
inside && /^    \}$/ { inside = 0 }
{ print }
END {
  if (removed != 1) {
    print "plant: " removed + 0 " setup arcs of in_tvalid removed, 1 expected" > "/dev/stderr"
    exit 1
  }
}
