# CELL COUNTS
# Reads a Yosys stat report of the mapped netlist. Macros and hardened
# blocks have no flavour suffix and are counted apart. A hierarchical report
# ends with the whole design, which replaces the per-module counts.
/^=== design hierarchy ===/ {
  cells = 0
  flops = 0
  gates = 0
  delete by_flavour
  delete macros
}
/cells$/ {
  counting = 1
  next
}
counting && NF == 3 && $1 ~ /^[0-9]+$/ {
  count = $1
  cell = $3
  if (cell ~ /_ASAP7_75t_(L|R|SL)$/) {
    cells += count
    flavour = cell
    sub(/.*_ASAP7_75t_/, "", flavour)
    by_flavour[flavour] += count
    if (cell ~ /^(DFF|SDF|DHL|DLL)/) flops += count
    if (cell ~ /^ICG/) gates += count
  } else if (cell != "submodules" && cell !~ /\$/) {
    macros[cell] += count
  }
}
counting && NF == 0 && cells > 0 {
  counting = 0
}
END {
  printf "standard cells %d\nflops %d\nclock gates %d\n", cells, flops, gates
  for (flavour in by_flavour) printf "flavour %s %d (%.1f%%)\n", flavour, by_flavour[flavour], 100.0 * by_flavour[flavour] / cells
  for (cell in macros) printf "macro %s %d\n", cell, macros[cell]
}
