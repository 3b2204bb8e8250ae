# ============================================================================
# drop_output.tcl
# Netlist copy with one output made a wire
# ============================================================================

lassign $argv port source target

set channel [open $source r]
set text [read $channel]
close $channel

set declarations [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
set listed [regsub "(module\\s+\\S+\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $text {\1} text]
regsub {,\s*\)\s*;} $text ");" text
if {$declarations != 1 || $listed != 1} {
    puts stderr "drop_output: $port found $declarations times as an output and $listed times in the port list of $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
