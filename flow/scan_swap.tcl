source $flow_dir/scan_cells.tcl
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# swap every flop for its scan twin, keeping name and nets
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      # the twin has only QN, so an inverter restores Q
      set qn [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q]
      [$inverter findITerm A] connect $qn
      [$inverter findITerm Y] connect $net
      [$scan_flop findITerm QN] connect $qn
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $inverted of them with an inverter on Q"

# no register may be left out of the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master] || [string match {DHL*} $master] || [string match {DLL*} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}
