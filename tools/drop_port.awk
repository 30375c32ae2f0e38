# Takes one port off the top module of a netlist written by the router, for
# the equivalence check. The port list is gathered whole, the port left out,
# and its declaration turned into a wire.
!header_done && /^module / { in_header = 1; text = "" }
in_header {
  text = text $0 " "
  if ($0 !~ /\);[ \t]*$/) next
  in_header = 0
  header_done = 1
  match(text, /\(.*\)/)
  head = substr(text, 1, RSTART)
  count = split(substr(text, RSTART + 1, RLENGTH - 2), names, /[ \t,]+/)
  kept = ""
  for (i = 1; i <= count; i++) {
    if (names[i] != "" && names[i] != port) kept = kept (kept == "" ? "" : ",\n    ") names[i]
  }
  print head kept ");"
  next
}
$0 ~ "^[ \t]*output[^;]*[ \t]" port ";" { sub("output", "wire") }
{ print }
