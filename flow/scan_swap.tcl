# Each plain flop is replaced by its scan twin under the same name. The
# database refuses a master with more pins in place, so the twin is a new
# instance that takes over the old one's nets.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fail "the netlist has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan eq $master} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL)} [$master getName]]} {
      fail "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
