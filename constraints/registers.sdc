# Registers by their full name, which reads u_a.u_b.q[3] in the flat netlist and u_a/u_b/q[3] where
# synthesis still holds the hierarchy. A pattern that matches nothing stops the read.
proc registers_named {args} {
  set found {}
  foreach pattern $args {
    set cells [get_cells -hierarchical -filter "full_name =~ $pattern" *]
    if {![llength $cells]} {
      error "no register matches $pattern"
    }
    lappend found {*}$cells
  }
  return $found
}
