$1 ~ /_ASAP7_75t_(L|R|SL)$/ && $2 !~ /^\(/ {
  flavour = $1
  sub(/.*_ASAP7_75t_/, "", flavour)
  count[flavour]++
  cells++
  if ($1 ~ /^(DFF|SDF)/) flops++
  if ($1 ~ /^ICG/) gates++
  next
}
$1 ~ /^fake(ram|regfile)/ && $2 !~ /^\(/ {
  macros++
}
END {
  printf "cells %d\n", cells
  printf "flops %d\n", flops
  printf "clock_gates %d\n", gates
  printf "macros %d\n", macros
  printf "LVT %d\nRVT %d\nSLVT %d\n", count["L"], count["R"], count["SL"]
  printf "SLVT share %.1f%%\n", cells ? 100 * count["SL"] / cells : 0
}
