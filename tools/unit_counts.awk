# Cells, area and SLVT share by unit, from the synthesis cell report and the flat netlist
FNR == NR && $3 ~ /_ASAP7_75t_/ { unit_area[$3] = $2 / $1; next }
FNR == NR { next }

$1 ~ /_ASAP7_75t_/ && $3 == "(" {
  name = $2
  sub(/^\\/, "", name)
  unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "top"
  cells[unit]++
  area[unit] += unit_area[$1]
  total++
  total_area += unit_area[$1]
  if ($1 ~ /_SL$/) { slvt[unit]++; total_slvt++ }
  if ($1 ~ /^(DFF|SDF)/) { flops[unit]++; total_flops++ }
}

END {
  printf "%-10s %8s %8s %10s %6s\n", "unit", "cells", "flops", "area_um2", "slvt"
  for (unit in cells)
    printf "%-10s %8d %8d %10.1f %5.1f%%\n", unit, cells[unit], flops[unit], area[unit], 100 * slvt[unit] / cells[unit]
  printf "%-10s %8d %8d %10.1f %5.1f%%\n", "total", total, total_flops, total_area, 100 * total_slvt / total
}
