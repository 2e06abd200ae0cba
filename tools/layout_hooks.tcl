# laypnr's own options for the layout stages after the clock tree

# Hold repair pads every end that meets hold narrowly, for coupling and
# variation. At the top that took over 2,000 buffers into the strips and
# overflowed them, so a level may keep its hold repair to the ends that
# miss.
set repair_hold_missed_only {-hold_missed_only}

# Buffering against coupling noise on nets into and over hardened blocks,
# which the tool does of its own accord
proc layout_noise_repair {state} {
  set_signoff_parts -noise_cures [expr {$state eq "on" ? 1 : 0}]
}
