set block [ord::get_db_block]
set db [ord::get_db]

# the reset synchronizer stages stay plain flops
set sync_prefixes {}
set sync_file [open $::env(RESULTS_DIR)/reset_sync_instances.txt]
foreach line [split [read $sync_file] "\n"] {
  if { $line ne "" } {
    lappend sync_prefixes "$line.stage"
  }
}
close $sync_file
if { [llength $sync_prefixes] == 0 } {
  utl::error FLW 910 "no reset synchronizer found in the netlist"
}

set scan_enable [[$block findBTerm scan_en] getNet]

# each flop becomes its scan twin, which gives QN alike, with SE on scan_en and SI on its own D
# until the chains are stitched
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(\w+)$} $master -> edge size vt] } {
    continue
  }
  set name [$inst getName]
  set in_sync 0
  foreach prefix $sync_prefixes {
    if { [string first $prefix $name] == 0 } {
      set in_sync 1
    }
  }
  if { $in_sync } {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_${vt}]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "no scan twin for $master ($name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

foreach inst [$block getInsts] {
  if { [string match "DFF*" [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0 } {
    utl::error FLW 912 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
if { [llength $kept] != 3 * [llength $sync_prefixes] } {
  utl::error FLW 913 "expected three stages per reset synchronizer, found: $kept"
}

# synthesis ties the test enable of inferred clock gates low
set gates 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net eq "NULL" } {
    $se connect $scan_enable
    incr gates
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if { [string match "TIELO*" [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
    }
  }
  if { $tie eq "" } {
    continue
  }
  $se disconnect
  $se connect $scan_enable
  incr gates
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan flops: $swapped swapped, [llength $kept] synchronizer stages kept ([join $kept {, }])"
puts "clock gates with SE on scan_en: $gates"
