# Asynchronous resets are bounded by set_max_delay from an input without a delay, which check_setup still
# lists. Such an endpoint or input passes if a constrained path reaches it; anything else stops the stage.
utl::teeStringBegin
set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks]
set setup_report [utl::teeStringEnd]
if {!$setup_clean} {
  set section {}
  set open {}
  foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![regexp {unconstrained endpoints|missing set_input_delay} $section]} {
        lappend open $section
      }
    } elseif {[regexp {^  (\S+)$} $line -> name] && [regexp {unconstrained endpoints|missing set_input_delay} $section]} {
      set pins [get_pins -quiet $name]
      if {$pins ne {}} {
        set paths [find_timing_paths -to $pins -path_delay max]
      } else {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
      }
      if {$paths eq {}} {
        lappend open $name
      }
    }
  }
  if {$open ne {}} {
    error "constraints: check_setup found unconstrained or unclocked parts: [lrange $open 0 5]"
  }
}
