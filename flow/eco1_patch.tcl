source flow/open.tcl
source flow/eco1_place.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# nets of the release 1.0 database that the patch reads, found from the registers that synthesis named
proc flop {name} {
    set inst [[ord::get_db_block] findInst "u_ahb_slave.$name"]
    if {$inst eq "NULL"} { error "eco1: no register u_ahb_slave.$name" }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: [$net getName] has no driver"
}
proc inverted {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "eco1: [$net getName] has no inverter"
}
proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} { error "eco1: [$inst getName] is $master, not $pattern" }
}

set state0 [flop {state[0]$_SDFFE_PP0P_}]
set state1 [flop {state[1]$_SDFFE_PP0P_}]
set state2 [flop {state[2]$_SDFFE_PP0P_}]
set request [flop {request$_SDFFE_PP0P_}]
set phase_valid [flop {phase_valid$_DFFE_PP_}]
set address_n {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address_n [pin_net [flop "phase_address\[$bit\]\$_DFFE_PP_"] QN]
}

# the scan flip-flops have only QN, and their D pins take the next state itself
set state0_n [pin_net $state0 QN]
set valid [inverted [pin_net $phase_valid QN]]
set request_q [inverted [pin_net $request QN]]
set state0_next [pin_net $state0 D]
set state1_next [pin_net $state1 D]
set request_next [pin_net $request D]

# idle_or_wait is high in IDLE and WAIT outside the fabric reset: the AND3 of state[2] and state[1]
# low and the reset low that feeds state[0]'s next-state gate
set state0_gate [driver $state0_next]
expect_master $state0_gate OA331*
set idle_or_wait [pin_net $state0_gate C1]
set idle_or_wait_gate [driver $idle_or_wait]
expect_master $idle_or_wait_gate AND3*
foreach pin {A B} flop [list $state2 $state1] {
    if {[pin_net $idle_or_wait_gate $pin] ne [pin_net $flop QN]} {
        error "eco1: [$idle_or_wait_gate getName]/$pin is not [$flop getName]/QN"
    }
}

# the patched RTL refuses an access in IDLE whose offset is above the last register (0x28), so
# synthesis changes only the next state of state[0], state[1] and request:
#   refused        = IDLE & phase_valid & ~reset & (phase_address > 10)
#   state[1:0] next = old next | {refused, refused}
#   request next    = refused ? request : old next
# state[2] stays 0 out of IDLE either way. The cells below build exactly that.
set edits {
    offset_low    OA21x2_ASAP7_75t_R  {A1 a1_n A2 a0_n B a2_n}
    listed        OA211x2_ASAP7_75t_R {A1 a3_n A2 offset_low B a4_n C a5_n}
    idle_access_n NAND3x1_ASAP7_75t_R {A idle_or_wait B state0_n C valid}
    refused       NOR2x1_ASAP7_75t_R  {A idle_access_n B listed}
    refused_n     INVx1_ASAP7_75t_R   {A refused}
    state0_next   OR2x2_ASAP7_75t_R   {A old_state0_next B refused}
    state1_next   OR2x2_ASAP7_75t_R   {A old_state1_next B refused}
    request_next  AO22x1_ASAP7_75t_R  {A1 old_request_next A2 refused_n B1 request_q B2 refused}
}

set nets [dict create idle_or_wait $idle_or_wait state0_n $state0_n valid $valid request_q $request_q \
    old_state0_next $state0_next old_state1_next $state1_next old_request_next $request_next]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set nets a${bit}_n [lindex $address_n $bit]
}

# the router keeps its guides for every net that is not touched
global_route -start_incremental

set touched {}
# each new cell is eco1_SIGNAL_gate and drives the net eco1_SIGNAL
foreach {output master inputs} $edits {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_${output}_gate]
    set net [odb::dbNet_create $block eco1_$output]
    dict set nets $output $net
    [$inst findITerm Y] connect $net
    foreach {pin signal} $inputs {
        [$inst findITerm $pin] connect [dict get $nets $signal]
    }
}
foreach {flop_inst signal} [list $state0 state0_next $state1 state1_next $request request_next] {
    set iterm [$flop_inst findITerm D]
    $iterm disconnect
    $iterm connect [dict get $nets $signal]
}
dict for {signal net} $nets {
    lappend touched $net
}
global_connect

# cells go into the fill next to what they read: the offset decode beside the address registers, the rest
# beside the state registers
set address_flops {}
for {set bit 0} {$bit < 6} {incr bit} { lappend address_flops [flop "phase_address\[$bit\]\$_DFFE_PP_"] }
set state_flops [list $state0 $state1 $state2 $request]
set removed_fill {}
foreach {output master inputs} $edits {
    set near [expr {$output in {offset_low listed} ? $address_flops : $state_flops}]
    lappend removed_fill {*}[place_in_fill [$block findInst eco1_${output}_gate] [centre $near]]
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose

# only the nets whose pins changed lose their wires
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/1_patch_drc.rpt -verbose 1

set micron [$block getDbUnitsPerMicron]
set report [open $::env(ECO_OUT)/1_patch.txt w]
puts $report "logic cells added: [expr {[llength $edits] / 3}]"
foreach {output master inputs} $edits {
    set inst [$block findInst eco1_${output}_gate]
    puts $report [format "cell %s %s at %.3f %.3f" [$inst getName] $master \
        {*}[lmap v [$inst getLocation] { expr {double($v) / $micron} }]]
}
foreach net $touched { puts $report "net [$net getName]" }
foreach name $removed_fill { puts $report "fill removed $name" }
foreach inst [$block getInsts] {
    if {[string match ECO1_FILL_* [$inst getName]]} { puts $report "fill added [$inst getName] [[$inst getMaster] getName]" }
}
close $report

write_db $::env(ECO_OUT)/1_patch.odb
write_def $::env(ECO_OUT)/1_patch.def
