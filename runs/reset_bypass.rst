Reset bypass and the crossing check
===================================

Sign-off's crossing check on R1 failed the reset scheme on every register of the core::

    fail reset/core_rst_n: core_rst_n to u_core.g_lane[0].u_bank_controller.admit: stage 1 of 2
      (u_core.g_lane[0].u_bank_controller.admit) must feed one flip-flop of its own clock and
      nothing else ... and 5111 more

The RTL bypasses each reset synchronizer with a mux on test_mode. Synthesis merged that mux
into the gates behind it, so the pad reached the registers through logic that case analysis
could not block. ``b161daa`` makes each bypass a wrapper around one mux cell, and lists the
crossings by scheme. On R2, built from that commit, the crossing check passes all 10 items,
and slack passes all 42 items with +0.030 ns of hold at the fast corner. The ECO stage ran in
that flow and found no hold end under its 30 ps margin by its own extraction.
