lassign $argv netlist broken

set file [open $netlist]
set text [read $file]
close $file

# Follow scan_in[3] through its input buffers to the first scan input, then connect that pin to scan_in[4], so
# chain 3 carries the data of chain 4.
set net {scan_in[3]}
for {set step 0} {$step < 10} {incr step} {
  set escaped [string map {[ \\[ ] \\] . \\. $ \\$ \\ \\\\} $net]
  if {[regexp "\\.SI\\($escaped\\)" $text]} break
  if {![regexp "(BUF|HB)\\w* +\\S+ +\\(\\.A\\($escaped\\),\\s*\\.Y\\((\[^)\]+)\\)" $text -> kind next]} {
    puts stderr "no buffer or scan input behind $net"
    exit 1
  }
  set net $next
}
set count [regsub "\\.SI\\($escaped\\)" $text {.SI(scan_in[4])} text]
if {$count != 1} {
  puts stderr "expected one scan input on $net, found $count"
  exit 1
}

set file [open $broken w]
puts -nonewline $file $text
close $file
puts "rewired the scan input on $net to scan_in\[4\]"
