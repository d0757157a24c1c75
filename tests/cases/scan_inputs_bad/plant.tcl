# One fault planted in a stitched or routed database, whose netlist is then written:
#   d_pin       (lane) scan_in[3] also drives the D pin of another scan flop
#   enable      (lane) the first flop of chain 9 takes its SE from scan_mode
#   open_input  (top) every load is taken off scan_in[0]
# FAULT=d_pin DATABASE=build/pcs_lane/final.odb NETLIST=build/scan_inputs_bad/d_pin.v
#   openroad -exit -no_splash -no_init tests/cases/scan_inputs_bad/plant.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "[[ord::get_db_block] getName] has no connected port $name"
  }
  return [$bterm getNet]
}

# the first scan flop on a net, through buffers and inverters
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [first_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

switch $::env(FAULT) {
  d_pin {
    set input [port_net {scan_in[3]}]
    set first [first_flop $input]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $first} {
        set victim $inst
        break
      }
    }
    [$victim findITerm D] disconnect
    [$victim findITerm D] connect $input
    puts "scan_in\[3\] now drives [$victim getName]/D"
  }
  enable {
    set flop [first_flop [port_net {scan_in[9]}]]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [port_net scan_mode]
    puts "[$flop getName]/SE now on scan_mode"
  }
  open_input {
    set input [port_net {scan_in[0]}]
    foreach iterm [$input getITerms] {
      $iterm disconnect
      puts "took [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off scan_in\[0\]"
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
