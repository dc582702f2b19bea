# Top with a delayed bank-pair gate

# The gate's clock pin by default, or its enable pin with a longer chain
if {$argc != 3 && $argc != 5} {
  puts stderr "usage: tclsh delay_gate.tcl TOP_NETLIST TOP_SPEF OUT_DIR ?PIN STAGES?"
  exit 2
}
lassign $argv netlist_in spef_in out_dir pin stages
if {$argc == 3} {
  set pin CLK
  set stages 6
}
set gate {u_pair2/u_gate.u_icg}
set buffer BUFx2_ASAP7_75t_R

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

# Find the gate's connection in the netlist
puts "delay_gate: reading $netlist_in"
set netlist [read_file $netlist_in]
set gate_pattern [string map {/ \\\\?/ . \\.} $gate]
if {![regexp -indices "\\n\\s*ICG\\S*\\s+\\\\?${gate_pattern}\\s*\\(\[^;\]*;" $netlist statement]} {
  puts "delay_gate: no instance $gate in $netlist_in"
  exit 1
}
lassign $statement first last
set text [string range $netlist $first $last]
if {![regexp "\\.$pin\\s*\\(\\s*(\\\\\\S+\\s|\[^\\s)\]+)\\s*\\)" $text connection clock_net]} {
  puts "delay_gate: $gate has no $pin connection"
  exit 1
}
puts "delay_gate: $gate/$pin is driven by [string trim $clock_net]"

# Put a chain of buffers between that net and the gate
set chain "\n"
set previous $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  append chain " wire gate_delay_net_$stage;\n"
  append chain " $buffer gate_delay_$stage (.A($previous), .Y(gate_delay_net_$stage));\n"
  set previous gate_delay_net_$stage
}
set text [string replace $text [string first $connection $text] \
  [expr {[string first $connection $text] + [string length $connection] - 1}] ".$pin\($previous\)"]
set netlist [string replace $netlist $first $last "$chain$text"]
file mkdir $out_dir
write_file $out_dir/final.v $netlist
puts "delay_gate: wrote $out_dir/final.v with $stages buffers ahead of $gate/$pin"

# Move the gate pin's load node to the first buffer in the parasitics
puts "delay_gate: reading $spef_in"
set spef [read_file $spef_in]
set names [list $gate [string map {/ \\/} $gate]]
foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $spef] {
  if {[string map {\\ ""} $name] eq $gate} {
    lappend names "*$index"
  }
}
set gate_node ""
foreach name $names {
  set node [string map {. \\. * \\* \\ \\\\} $name]:$pin
  if {[regsub -all -line "^\\*I $node I.*$" $spef "*I gate_delay_0:A I *D $buffer" spef] == 1} {
    set spef [regsub -all "(\\s)${node}(\\s)" $spef "\\1gate_delay_0:A\\2"]
    set gate_node $name:$pin
    break
  }
}
if {$gate_node eq ""} {
  puts "delay_gate: no single connection of $gate:$pin in $spef_in"
  exit 1
}

# Give each new net a small lumped load
for {set stage 0} {$stage < $stages} {incr stage} {
  set load [expr {$stage + 1 < $stages ? "gate_delay_[expr {$stage + 1}]:A" : $gate_node}]
  append spef "\n*D_NET gate_delay_net_$stage 0.001\n*CONN\n*I gate_delay_$stage:Y O\n*I $load I\n"
  append spef "*CAP\n1 $load 0.001\n*RES\n1 gate_delay_$stage:Y $load 0.001\n*END\n"
}
write_file $out_dir/final.spef $spef
puts "delay_gate: wrote $out_dir/final.spef"
