# the specification's limits on the vid_clk tree, at every corner
set insertion_limit 350.0
set skew_limit 80.0

proc fail {text} {
  puts "clock_tree FAIL: $text"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "can't read $path"
  }
  return $path
}

set corner [required CLOCK_TREE_CORNER]
if {$corner ni {slow typical fast}} {
  fail "CLOCK_TREE_CORNER is $corner, wanted slow, typical or fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]

set kit $::env(FLOW_HOME)/platforms/asap7
set sdc [readable [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "constraints/keyer_func.sdc"}]]
set plate_liberty [readable $kit/lib/NLDM/fakeram7_2048x39.lib]
set flare_liberty [readable [expr {[info exists ::env(FLARE_LIBERTY)] ? $::env(FLARE_LIBERTY) : "build/flow/views/fakeram7_64x256.lib"}]]

# design
if {[info exists ::env(CLOCK_TREE_DATABASE)] && $::env(CLOCK_TREE_DATABASE) ne ""} {
  set source [readable $::env(CLOCK_TREE_DATABASE)]
  read_db $source
} else {
  set source [readable [required CLOCK_TREE_NETLIST]]
  required CLOCK_TREE_SPEF
  read_lef [readable $kit/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    read_lef [readable $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  read_lef [readable $kit/lef/fakeram7_2048x39.lef]
  read_lef [readable $kit/lef/fakeram7_64x256.lef]
  read_verilog $source
  link_design keyer
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$source holds no design"
}

# libraries of the flavours in use
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set flavours {}
dict for {name master} $masters {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict set flavours $flavour 1
  }
}
# the updated kit keeps its views uncompressed
set liberty_dir [expr {[info exists ::env(CLOCK_TREE_LIBERTY_DIR)] ? $::env(CLOCK_TREE_LIBERTY_DIR) : "$kit/lib/NLDM"}]
foreach flavour [dict keys $flavours] {
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set view $liberty_dir/asap7sc7p5t_[format $family $vt $process]
    if {![file exists $view]} {
      set view [file rootname $view]
    }
    read_liberty [readable $view]
  }
}
read_liberty $plate_liberty
read_liberty $flare_liberty

# taps, fill and decap have no timing view
set unbound {}
dict for {name master} $masters {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unbound $name
  }
}
if {[llength $unbound]} {
  fail "no Liberty view of [join [lsort $unbound] {, }]"
}

# parasitics
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef [readable $::env(CLOCK_TREE_SPEF)]
  set parasitics "SPEF [file tail $::env(CLOCK_TREE_SPEF)]"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # the extraction reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [readable $kit/rcx_patterns.rules]
    close [file tempfile spef clock_tree.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routing"
  } else {
    source [readable [expr {[info exists ::env(CLOCK_TREE_SET_RC)] ? $::env(CLOCK_TREE_SET_RC) : "$kit/setRC.tcl"}]]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
}

# constraints as after the tree
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [get_clocks -quiet vid_clk]]} {
  fail "$sdc creates no clock vid_clk"
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end > /dev/null

set port [[sta::top_instance] find_pin vid_clk]
if {$port eq "NULL"} {
  fail "the design has no port vid_clk"
}
set port_arrival [get_property $port arrival_max_rise]

# sinks found by tracing the tree from the port through buffers, inverters and clock gates
set sinks {}
set loads {}
set stages 0
set drivers {vid_clk}
set queue [list [list [lindex [$port vertices] 0] 0]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver inverted
  set wires [$driver out_edge_iterator]
  while {[$wires has_next]} {
    set wire [$wires next]
    if {[$wire role] ne "wire"} continue
    set pin [$wire to_pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set sink 0
    set through {}
    set arcs [[$wire to] out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      set role [$arc role]
      if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
        set sink 1
      } elseif {$role eq "combinational"} {
        dict set through [get_full_name [$arc to_pin]] [list [$arc to] [$arc sense] [$arc to_pin]]
      }
    }
    $arcs finish
    if {$sink} {
      dict set sinks $name [list $pin $inverted]
    }
    dict for {output entry} $through {
      lassign $entry vertex sense output_pin
      # the tree builder's dummy loads drive no net
      if {[$output_pin net] ne "NULL"} {
        lappend drivers $output
      }
      if {$sense eq "negative_unate"} {
        lappend queue [list $vertex [expr {!$inverted}]]
      } elseif {$sense eq "positive_unate"} {
        lappend queue [list $vertex $inverted]
      } else {
        fail "the clock passes $name, which is not unate"
      }
    }
    if {[dict size $through]} {
      incr stages
    } elseif {!$sink} {
      lappend loads $name
    }
  }
  $wires finish
}

with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare {}
foreach driver $drivers {
  if {[string first "\n $driver\n" "\n$unannotated"] >= 0} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets have no parasitics, among them the nets of [join [lrange $bare 0 4] {, }]"
}

if {[llength $loads]} {
  fail "vid_clk reaches [llength $loads] pins that take no clock, among them [join [lrange $loads 0 4] {, }]"
}
if {![dict size $sinks]} {
  fail "no sink found on vid_clk"
}
set unreached {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  if {![dict exists $sinks [get_full_name $macro]/clk]} {
    lappend unreached [get_full_name $macro]
  }
}
if {[llength $unreached]} {
  fail "vid_clk reaches the clock pin of no macro [join $unreached {, }]"
}

# insertion at each sink, late arrival of the rising edge with the SDC's derates
set inverted {}
set unclocked {}
set times {}
set kinds {flop 0 {clock gate} 0 macro 0}
dict for {name entry} $sinks {
  lassign $entry pin parity
  if {$parity} {
    lappend inverted $name
    continue
  }
  set clocks [get_property $pin clocks]
  if {"vid_clk" ni [lmap clock $clocks {get_name $clock}]} {
    lappend unclocked $name
    continue
  }
  set instance [$pin instance]
  if {[string match fakeram* [get_property $instance ref_name]]} {
    set kind macro
  } elseif {[get_property $instance is_clock_gate]} {
    set kind "clock gate"
  } else {
    set kind flop
  }
  dict incr kinds $kind
  lappend times [list [expr {[get_property $pin arrival_max_rise] - $port_arrival}] $name $kind]
}
if {[llength $inverted]} {
  fail "vid_clk arrives inverted at [llength $inverted] sinks, among them [join [lrange $inverted 0 4] {, }]"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no vid_clk arrival in the timer, among them [join [lrange $unclocked 0 4] {, }]"
}

set times [lsort -real -index 0 $times]
set earliest [lindex $times 0 0]
set latest [lindex $times end 0]
set total 0.0
foreach entry $times {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $times]}]
set skew [expr {$latest - $earliest}]
set registers [lsearch -all -inline -not -index 2 $times "clock gate"]
set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]

puts "clock_tree $corner corner: vid_clk from [file tail $source], parasitics $parasitics, late arrivals with the SDC's derates"
puts [format "sinks %d (%d flops, %d clock gates, %d macros), %d tree cells" [llength $times] [dict get $kinds flop] [dict get $kinds "clock gate"] [dict get $kinds macro] $stages]
puts [format "insertion_ps min %.1f max %.1f mean %.1f (limit %.0f)" $earliest $latest $mean $insertion_limit]
puts [format "skew_ps %.1f (limit %.0f), %.1f among flops and macros alone" $skew $skew_limit $register_skew]
foreach entry [lrange [lreverse $times] 0 4] {
  puts [format "  latest   %6.1f  %s (%s)" {*}$entry]
}
foreach entry [lrange $times 0 4] {
  puts [format "  earliest %6.1f  %s (%s)" {*}$entry]
}
foreach entry $times {
  if {[lindex $entry 2] eq "macro"} {
    puts [format "  macro    %6.1f  %s" {*}[lrange $entry 0 1]]
  }
}

set misses {}
if {$latest > $insertion_limit} {
  lappend misses [format "insertion %.1f ps over %.0f ps at %s" $latest $insertion_limit [lindex $times end 1]]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "clock_tree PASS"
exit 0
