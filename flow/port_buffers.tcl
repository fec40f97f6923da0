# every port that switches meets a buffer, never logic: a port net whose only other pin is a buffer or a
# hold delay cell is taken as buffered, any other gets a buffer; all of them are kept from later repairs
proc port_buffers {buffer_cell} {
    global core_clock fabric_clock
    set block [ord::get_db_block]
    set kept {}
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in [list $core_clock $fabric_clock]} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set inst [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend kept [get_cells [$inst getName]]
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend kept [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
                -buffer_name port_buffer -net_name port_net]
        } else {
            lappend kept [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
                -buffer_name port_buffer -net_name port_net]
        }
        incr added
    }
    set_dont_touch $kept
    puts "port buffers: [llength $kept], $added of them added"
    return $added
}
