set checks_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT)
set clock_tree $::env(CLOCK_TREE)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# The settings name the partition's abstract, which a flat session never reads.
set ::env(BLOCK_DIR) [file dirname $::env(NETLIST)]
source $checks_dir/../flow/$level/settings.tcl
source $checks_dir/targets.tcl

# results, one line an item; a limit reads <=N, >=N or LOW..HIGH
set failures 0
set items 0
proc check {name figure limit} {
  global failures items
  incr items
  if {![string is double -strict $figure]} {
    set ok 0
  } elseif {[regexp {^<=(.+)$} $limit -> bound]} {
    set ok [expr {$figure <= $bound}]
  } elseif {[regexp {^>=(.+)$} $limit -> bound]} {
    set ok [expr {$figure >= $bound}]
  } elseif {[regexp {^(.+)\.\.(.+)$} $limit -> low high]} {
    set ok [expr {$figure >= $low && $figure <= $high}]
  } else {
    error "check $name: limit '$limit' is not understood"
  }
  if {!$ok} {
    incr failures
  }
  puts "check $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]"
}

proc finish {} {
  global failures items
  if {$items == 0} {
    puts "checks: nothing was measured"
    exit 1
  }
  if {$failures > 0} {
    exit 1
  }
}

# cells and the register file at the corner
set corner_code [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $platform/lef/$lef
}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_$release
  }
}
if {[info exists sram_master]} {
  read_lef $platform/lef/$sram_master.lef
  read_liberty $platform/lib/NLDM/$sram_master.lib
}

# netlists: the top links each partition's netlist in place of its abstract
set partitions {}
read_verilog $::env(NETLIST)
if {[info exists partition_master]} {
  set netlist [open $::env(NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s*$partition_master\\s+(\\S+)\\s*\\(" $line -> instance]} {
      lappend partitions $instance
    }
  }
  close $netlist
  if {[llength $partitions] != $partition_count} {
    error "found [llength $partitions] instances of $partition_master in $::env(NETLIST), expected $partition_count"
  }
  read_verilog $::env(PARTITION_NETLIST)
}
if {$partitions ne {}} {
  link_design -hier $level
} else {
  link_design $level
}

# parasitics, each partition's under its instance
read_spef $::env(SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# The port budgets follow the tree's mean arrival once it is built.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Flat, each partition's own path exceptions (crossings and scan hops inside it) are read from its SDC,
# with everything else in the SDC left out, because its clocks, budgets and drivers belong to the
# partition's pins. The router's timer keeps no current instance, so the SDC's cell and pin names are
# put under the instance here: plain names get its path in front, and the full names that a
# hierarchical query filters on get it after their operator.
proc under_instance {instance command args} {
  set hierarchical [expr {"-hierarchical" in $args}]
  set placed {}
  set value_of {}
  foreach arg $args {
    if {$value_of eq "-filter" && $hierarchical} {
      lappend placed [regsub {full_name =~ } $arg "full_name =~ $instance/"]
    } elseif {$value_of ne {} || [string match -* $arg] || $hierarchical} {
      lappend placed $arg
    } else {
      lappend placed $instance/$arg
    }
    set value_of [expr {$arg in {-filter -of_objects -hsc} ? $arg : {}}]
  }
  return [::kept_$command {*}$placed]
}

proc read_exceptions {sdc instance} {
  set left_out {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_propagated_clock at_mean_arrival}
  foreach command $left_out {
    rename $command ::kept_$command
    proc ::$command {args} {
      return {}
    }
  }
  foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename $command ::kept_$command
    proc ::$command {args} [format {
      foreach option [lrange $args 0 end-1] value [lrange $args 1 end] {
        if {$option in {-from -to -through} && $value eq {}} {
          return {}
        }
      }
      ::kept_%s {*}$args
    } $command]
  }
  foreach command {get_cells get_pins} {
    rename $command ::kept_$command
    interp alias {} ::$command {} under_instance $instance $command
  }
  rename source ::kept_source
  proc ::source {file args} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
      return {}
    }
    uplevel 1 [list ::kept_source $file {*}$args]
  }
  set status [catch {uplevel #0 [list source $sdc]} message]
  foreach command [concat $left_out {set_max_delay set_false_path set_multicycle_path get_cells get_pins source}] {
    rename ::$command {}
    rename ::kept_$command ::$command
  }
  if {$status} {
    error "exceptions of $sdc in $instance: $message"
  }
}

foreach instance $partitions {
  read_exceptions $::env(PARTITION_SDC) $instance
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
