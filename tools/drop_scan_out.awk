# Copy of the layout's netlist in which scan_out is an inner wire, not a port of the top
/^module / { in_header = 1; header = "" }
in_header {
  header = header $0 "\n"
  if ($0 ~ /\);/) {
    in_header = 0
    gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", header)
    gsub(/scan_out[ \t\n]*,[ \t\n]*/, "", header)
    printf "%s", header
  }
  next
}
/^ *output +\[15:0\] +scan_out;/ { sub(/output/, "wire") }
{ print }
