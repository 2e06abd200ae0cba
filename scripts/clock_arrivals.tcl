# Clock arrival at every sink of a layout, from one database and one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(ARRIVAL_CORNER)
set source $::env(ARRIVAL_SOURCE)
set output $::env(ARRIVAL_OUT)

proc fail {message} {
  global corner source
  puts "clock arrivals $source $corner: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  return $path
}

# Libraries of the corner, the partitions' views of the same corner
set lib_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]]
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_liberty [need $lib_dir/$sram.lib]
}
foreach view $::env(ARRIVAL_VIEWS) {
  read_liberty [need $view]
}
read_db [need $::env(ARRIVAL_DB)]

# A partition is timed without views, the top only with them
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {lpm_lane lpm_leaf}} {
    incr partitions
  }
}
if {$partitions > 0 && [llength $::env(ARRIVAL_VIEWS)] == 0} {
  fail "the layout holds $partitions partitions and no partition views were given"
}
set top [expr {$partitions > 0}]

set ::clock_tree_built 1
read_sdc [need $::env(ARRIVAL_SDC)]
set_propagated_clock [all_clocks]

# Parasitics
# The tree stage balanced on placement estimates with one layer's RC on
# clock nets, which the estimate source repeats. The routed source is
# extracted by OpenROAD with coupling and the kit's via resistances, as the
# routed stages are, since the layout tool's own extraction has neither.
source [need $platform_dir/setRC.tcl]
switch $source {
  estimate {
    set_wire_rc -clock -layer $::env(ARRIVAL_CLOCK_LAYER)
    estimate_parasitics -placement
  }
  routed {
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform_dir/lef/fakeram_256x128.lef \
      $platform_dir/lef/fakeram7_256x34.lef {*}$::env(ARRIVAL_LEFS)]
    set stem $output.extract
    write_def $stem.def
    file delete -force $stem.spef
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
        $::env(ARRIVAL_OPENROAD) -no_splash -no_init -threads 1 -exit [need $::env(ARRIVAL_EXTRACT)] \
        > $stem.log 2>@1} message] || ![file isfile $stem.spef]} {
      fail "extraction failed, see $stem.log: $message"
    }
    read_spef $stem.spef
    file delete $stem.def $stem.spef
  }
  default {
    fail "unknown source $source"
  }
}

# Sink groups, by instance name; a partition's by RTL unit (u_level2, or
# u_buffer for g_lane[1].u_buffer)
proc sink_group {pin} {
  global top
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set name [get_full_name $cell]
  if {$master in {lpm_lane lpm_leaf}} {
    return partition
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  if {!$top} {
    if {[regexp {^g_\w+\[\d+\]\.(u_\w+)} $name -> unit] || [regexp {^(g_\w+)\[\d+\]} $name -> unit]
        || [regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
      return $unit
    }
    return other
  }
  foreach {pattern group} {*u_egress* egress *u_ingress* ingress *u_axi_regs* axi_regs
                           *u_update_engine* update_engine} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Arrival at each clock pin, midway between early and late, as sign-off
# takes it
set file [open $output w]
puts $file "pin,clock,group,arrival_ps"
set count 0
foreach clock {clk axi_clk} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no arrival of $clock at $name"
    }
    puts $file [format "%s,%s,%s,%.3f" $name $clock [sink_group $pin] [expr {($early + $late) / 2}]]
    incr count
  }
}
close $file
puts "clock arrivals $source $corner: $count sinks written to $output"

# With ARRIVAL_TREE_GROUP, also the arrival at every pin of the tree above
# that group's sinks, each with the pin above it, for an error stage by
# stage: the clock pin of a sink, the buffer's output that drives its net,
# that buffer's input, and so on up to the clock port
proc tree_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $cell]"
}

proc pin_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# A net's wire capacitance, in the library's unit (fF)
set wire_caps [dict create]
proc wire_cap {net} {
  global wire_caps
  set name [get_full_name $net]
  if {![dict exists $wire_caps $name]} {
    with_output_to_variable text {report_net -digits 4 $net}
    if {![regexp {Wire capacitance: *([-0-9.e]+)} $text -> cap]} {
      fail "no wire capacitance of $name"
    }
    dict set wire_caps $name $cap
  }
  return [dict get $wire_caps $name]
}

if {[info exists ::env(ARRIVAL_TREE_GROUP)] && $::env(ARRIVAL_TREE_GROUP) ne ""} {
  set group $::env(ARRIVAL_TREE_GROUP)
  set file [open $output.tree-$group.csv w]
  puts $file "pin,kind,above,net,clock,arrival_ps,net_wire_ff"
  set done [dict create]
  set sinks 0
  foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[sink_group $pin] ne $group} {
        continue
      }
      incr sinks
      set kind sink
      while {1} {
        set name [get_full_name $pin]
        if {[dict exists $done $name]} {
          break
        }
        set net [get_nets -of_objects $pin]
        if {$kind eq "sink" || $kind eq "input"} {
          # above a load pin: the driver of its net, a cell's output or a port
          set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
          if {[llength $driver] == 0} {
            set port [get_ports -quiet -of_objects $net]
            if {[llength $port] != 1} {
              fail "no driver of [get_full_name $net]"
            }
            puts $file [format "%s,%s,%s,%s,%s,%.3f,%s" $name $kind [get_full_name $port] \
              [get_full_name $net] $clock [pin_arrival $pin $clock] [wire_cap $net]]
            dict set done $name 1
            break
          }
          if {[llength $driver] != 1} {
            fail "[llength $driver] drivers of [get_full_name $net]"
          }
          set above $driver
          set next_kind output
        } else {
          set above [tree_input [get_cells -of_objects $pin]]
          set next_kind input
        }
        puts $file [format "%s,%s,%s,%s,%s,%.3f,%s" $name $kind [get_full_name $above] \
          [get_full_name $net] $clock [pin_arrival $pin $clock] [wire_cap $net]]
        dict set done $name 1
        set pin $above
        set kind $next_kind
      }
    }
  }
  close $file
  if {$sinks == 0} {
    fail "no sink in group $group"
  }
  puts "clock arrivals $source $corner: [dict size $done] tree pins above $sinks $group sinks written to $output.tree-$group.csv"
}
