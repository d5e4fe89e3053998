// The new register of the slot-free-later case paired with the register of 3.1 that it follows.

// REFERENCE
  logic announce_taken;

  assign announce_taken = slot_free_undelayed;

// PATCHED
  logic announce_taken;

  assign announce_taken = slot_free_early;
