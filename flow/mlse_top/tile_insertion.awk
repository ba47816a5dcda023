# middle of the tile view's rising clock tree paths on one clock pin, in ps
$0 ~ "pin\\(\"" pin "\"\\)" { inside = 1; next }
inside && /^    pin\(/ { inside = 0 }
inside && /timing_type : min_clock_tree_path/ { kind = "min" }
inside && /timing_type : max_clock_tree_path/ { kind = "max" }
inside && kind != "" && /cell_rise/ { rise = 1; next }
inside && rise && /values/ {
  match($0, /[0-9.]+/)
  delay[kind] = substr($0, RSTART, RLENGTH)
  rise = 0
  kind = ""
}
END {
  if (!("min" in delay) || !("max" in delay)) {
    print "tile_insertion: no clock tree paths on pin " pin > "/dev/stderr"
    exit 1
  }
  printf "%.0f\n", (delay["min"] + delay["max"]) / 2
}
