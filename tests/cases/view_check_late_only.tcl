# The early library is replaced by a copy of the late one under its own name, so that every output gives its late
# clock-to-output delay at min delays too, as the single model that write_timing_model writes does.
set copy [file join $out [file tail $model]]
set file [open [string map {.lib _late.lib} $model]]
set text [read $file]
close $file
file copy -force [string map {.lib _late.lib} $model] [string map {.lib _late.lib} $copy]
regsub {^library \((\S+)_late\)} $text {library (\1_early)} text
set file [open [string map {.lib _early.lib} $copy] w]
puts -nonewline $file $text
close $file
set model $copy
