# Cell counts from gatesyn's report_cell_usage -flat
$3 == "cells" { total = $1 }
$3 ~ /^(DFF|SDF)/ { flops += $1 }
$3 ~ /^(BUF|HB)/ { buffers += $1 }
$3 ~ /^ICG/ { gates += $1 }
$3 ~ /^fakeram/ { macros += $1 }
$3 ~ /^lpm_/ { blocks += $1 }
END {
  printf "cells %d\nflops %d\nbuffers %d\ncells_without_buffers %d\nclock_gates %d\nmacros %d\nblocks %d\n", \
    total, flops, buffers, total - buffers, gates, macros, blocks
}
