# Port buffers held still while hold is repaired
# The nets between the ports and their buffers are kept, so hold repair
# would slow a port path by turning its buffer into a delay cell, which the
# setup repair then could not undo. The buffers are held for the hold steps
# only, and the setup steps may still size them.
proc hold_port_buffers {hold} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch $hold
    }
  }
}
