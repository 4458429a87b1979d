set path $::env(CHECKED_SDC)
set channel [open $path]
set text [read $channel]
close $channel

# the hand-off copy stands alone: nothing sourced, no path of this machine
foreach {pattern what} {
  {(?n)^\s*source\s.*$} "a source command"
  {(?n)^.*(?:^|[\s\{\["])/[A-Za-z].*$} "an absolute path"
  {(?n)^.*::env.*$} "an environment variable"
} {
  if {[regexp $pattern $text found]} {
    puts "[file tail $path] holds $what: [string trim $found]"
    exit 1
  }
}
puts "constraints: [file tail $path] sources nothing and names no path or environment variable"
