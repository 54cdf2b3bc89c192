# Deliberate test bug: the setup arc of link_tx_ready in a built timing model is made 50 ps
# longer, so that the model check must find it. Argument: the model, by default the slow one.

set path [expr {$argc ? [lindex $argv 0] : "build/views/tokay_rpo_slow.lib"}]
set file [open $path]
set text [read $file]
close $file

set pin [string first {pin("link_tx_ready")} $text]
set arc [string first {timing_type : setup_rising;} $text $pin]
set end [string first "\n      \}\n" $text $arc]
if {$pin < 0 || $arc < 0 || $end < 0 || $end < $arc} {
    error "no setup arc of link_tx_ready in $path"
}

set changed [regsub -all {[-0-9.]+(?=[,"])} [string range $text $arc $end] {[expr {&+0.05}]} body]
set body [subst -nobackslashes -novariables $body]
set file [open $path w]
puts -nonewline $file [string replace $text $arc $end $body]
close $file
puts "$path: $changed values of the link_tx_ready setup arc made 50 ps longer"
