source flow/open.tcl
read_db $::env(ECO2_START)
set block [ord::get_db_block]
set out $::env(ECO2_OUT)
file mkdir $out

proc refuse {message} {
    puts "eco2: $message"
    error "eco2: $message"
}

# the checks against the database report every problem they find before the stage stops, so that a table
# that fails on more than one count names each of them
set problems {}
proc problem {message} {
    puts "eco2: $message"
    lappend ::problems $message
}

# the change table: instance, pin, net, note
set rows {}
set handle [open $::env(ECO2_TABLE)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { refuse "table line without four fields: $line" }
    lappend rows $fields
}
close $handle
if {![llength $rows]} { refuse "the table $::env(ECO2_TABLE) has no rows" }

# new nets are those that a spare output of the table drives
set new_nets [dict create]
foreach row $rows {
    lassign $row name pin net note
    if {$note eq "spare output, new net"} {
        if {[dict exists $new_nets $net]} { refuse "$net is driven by two rows" }
        dict set new_nets $net $name/$pin
    }
}

# every row against the database, before anything changes
set seen [dict create]
set loads [dict create]
set spares [dict create]
foreach row $rows {
    lassign $row name pin net note
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { problem "the database has no cell $name"; continue }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { problem "$name ([[$inst getMaster] getName]) has no pin $pin"; continue }
    if {[dict exists $seen $name/$pin]} { problem "$name/$pin is already used by an earlier row" }
    dict set seen $name/$pin 1
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]

    if {[dict exists $new_nets $net]} {
        if {[$block findNet $net] ne "NULL"} { problem "the new net $net is already in the database" }
    } elseif {[$block findNet $net] eq "NULL"} {
        problem "the database has no net $net"
    }
    if {![$iterm isOutputSignal]} { dict lappend loads $net $name/$pin }

    set island ""
    if {[regexp {^(spare_\d+)_} $name -> island]} {
        dict set spares $name $island
        if {$note eq "spare output, new net"} {
            if {![$iterm isOutputSignal]} { problem "$name/$pin is not an output" }
            continue
        }
    }
    if {$note eq "spare input, from its tie"} {
        if {$island eq "" || ![regexp "^${island}_tied_\[ab\]\$" $current_name]} {
            problem "$name/$pin is on '$current_name', not on its island's tie net"
        }
    } elseif {[regexp {from (\S+)$} $note -> old]} {
        if {$current_name ne $old} { problem "$name/$pin is on '$current_name', not on $old as the table says" }
    } else {
        problem "row $name/$pin: note '$note' names no old net"
    }
}

# a spare is free when its inputs are all on its island's ties and its output is open
foreach {name island} $spares {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { problem "$name is already used: its output drives [$net getName]" }
        } elseif {$net eq "NULL" || ![regexp "^${island}_tied_\[ab\]\$" [$net getName]]} {
            problem "$name is already used: [[$iterm getMTerm] getName] is not on its island's tie"
        }
    }
}
foreach {name island} $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $seen $name/[[$iterm getMTerm] getName]]} {
            problem "$name is used, but the table gives its output no net"
        }
    }
}
dict for {net driver} $new_nets {
    if {![dict exists $loads $net]} { problem "the new net $net drives nothing" }
}
if {[llength $problems]} { refuse "[llength $problems] problems in the table against [file tail $::env(ECO2_START)]" }
puts "eco2: [llength $rows] rows agree with the database"
if {[info exists ::env(ECO2_CHECK_ONLY)] && $::env(ECO2_CHECK_ONLY)} { exit 0 }

# nets whose pins change: the old net and the new one of every row
set changed [dict create]
foreach row $rows {
    lassign $row name pin net note
    set old [[[$block findInst $name] findITerm $pin] getNet]
    if {$old ne "NULL"} { dict set changed [$old getName] 1 }
    if {![dict exists $new_nets $net]} { dict set changed $net 1 }
}

# upper layers of the existing changed nets, which a metal-only revision keeps
set upper {}
dict for {name flag} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getVia] getBottomLayer] getName]}]
            if {$layer in {M6 M7}} { lappend upper "$name via [$via getName] [$shape xMin] [$shape yMin]" }
        } elseif {[[$shape getTechLayer] getName] in {M6 M7}} {
            lappend upper "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}
set report [open $out/upper_shapes.txt w]
puts $report "# M6, V6 and M7 shapes of the existing changed nets in the start database"
foreach line $upper { puts $report $line }
close $report
puts "eco2: [dict size $changed] existing nets change, with [llength $upper] shapes on M6, V6 and M7"
if {[llength $upper]} { refuse "changed nets have M6, V6 or M7 shapes, listed in $out/upper_shapes.txt; they would be routed again" }

global_route -start_incremental

# dont_touch comes off exactly the table's cells and nets, and goes back on after the edit
set held_cells {}
set held_nets {}
foreach row $rows {
    lassign $row name pin net note
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] && $inst ni $held_cells} { lappend held_cells $inst }
}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} { lappend held_nets $net }
}
foreach object [concat $held_cells $held_nets] { $object setDoNotTouch 0 }

dict for {name driver} $new_nets {
    odb::dbNet_create $block $name
}
set applied [open $out/applied.tsv w]
puts $applied "# the change table as applied to [file tail $::env(ECO2_START)]: instance, pin, old net, new net"
foreach row $rows {
    lassign $row name pin net note
    set iterm [[$block findInst $name] findITerm $pin]
    set old [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    if {$old ne "-"} { $iterm disconnect }
    $iterm connect [$block findNet $net]
    puts $applied [join [list $name $pin $old $net] \t]
}
close $applied

foreach object [concat $held_cells $held_nets] { $object setDoNotTouch 1 }
dict for {name driver} $new_nets {
    [$block findNet $name] setDoNotTouch 1
}

dict for {name flag} [dict merge $changed $new_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set report [open $out/changed_nets.txt w]
foreach name [lsort [dict keys [dict merge $changed $new_nets]]] { puts $report $name }
close $report
puts "eco2: [llength $rows] pins moved on [llength [dict keys $spares]] spare cells;\
    [dict size $new_nets] new nets, [dict size $changed] existing nets changed;\
    dont_touch cleared and set again on [llength $held_cells] cells and [llength $held_nets] nets"

# the flags do not travel in a DEF: the final session sets them again from this list
set report [open $out/dont_touch.txt w]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $report "cell [$inst getName]" } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $report "net [$net getName]" } }
close $report

write_db $out/1_apply.odb
write_def $out/1_apply.def
