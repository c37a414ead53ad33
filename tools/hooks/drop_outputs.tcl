lassign $argv input output
set ports [lrange $argv 2 end]

set channel [open $input r]
set text [read $channel]
close $channel

# MODULE HEADER
set start [string first "module " $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "drop_outputs: no module header in $input"
    exit 1
}
set header [string range $text $start $end]
foreach port $ports {
    set before $header
    regsub -- "\\(\\s*$port\\s*,\\s*" $header "(" header
    regsub -- ",\\s*$port\\s*(\[,)\])" $header "\\1" header
    if {$header eq $before} {
        puts stderr "drop_outputs: $port is not in the header of $input"
        exit 1
    }
}
set text [string replace $text $start $end $header]

# DECLARATIONS
# The port becomes a wire, so the cells that drive it stay connected.
foreach port $ports {
    set count [regsub -line -all -- "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text "\\1wire\\2" text]
    if {$count != 1} {
        puts stderr "drop_outputs: $port has $count output declarations in $input"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
