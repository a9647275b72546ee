# Spare pins connected as used lists say, for the spare check's test cases

read_db $::env(CONNECT_DB)
set block [ord::get_db_block]

# The database refuses to edit a dont_touch cell or net, so each edit lifts
# the flags and sets them back.
set edits 0
foreach used_list $::env(CONNECT_LISTS) {
    set handle [open $used_list]
    set lines [split [read $handle] \n]
    close $handle

    set number 0
    foreach line $lines {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $words] == 0} continue
        if {[llength $words] != 3} { error "$used_list:$number is not INSTANCE PIN NET" }
        lassign $words name pin_name net_name

        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$used_list:$number: no instance $name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "$used_list:$number: $name has no pin $pin_name" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            puts "net $net_name created"
        }
        set old [$iterm getNet]
        if {$old eq $net} continue

        set objects [list $inst $net]
        if {$old ne "NULL"} { lappend objects $old }
        set lifted [lmap object $objects {
            if {![$object isDoNotTouch]} continue
            $object setDoNotTouch 0
            set object
        }]
        $iterm disconnect
        $iterm connect $net
        foreach object $lifted { $object setDoNotTouch 1 }
        puts "$name/$pin_name moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
        incr edits
    }
}

if {$edits == 0} { error "$::env(CONNECT_LISTS) move no pin" }
write_db $::env(CONNECT_OUT)
puts "NOTE connect: $edits pins moved, written to $::env(CONNECT_OUT)"
