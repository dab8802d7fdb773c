============================================
Run 03: testbench, coverage and mutant draw
============================================

Commands, from the repository's root::

   signoff run signoff/vortex_pat.toml --only design,bench,coverage,mutants --out build/tb/so
   signoff run signoff/pat_channel.toml --only design,bench,coverage,mutants --out build/tb/so_ch

The channel is tested where it stands, by the top's bench, in all four copies.

.. list-table::
   :header-rows: 1

   * - Check
     - vortex_pat
     - pat_channel
   * - bench (12 runs)
     - pass, about 10 s of simulation
     - pass
   * - bench_samples_per_cycle
     - 1.0
     - 1.0
   * - lines / branches
     - 99.7% / 99.0%
     - pass (over 90%)
   * - mutants, all modules
     - 27 of 30
     - pass (first draws: 24 and 25 of 30, answered with sharper checks)
   * - mutants, control logic
     - 18 of 20
     - pass

The first draws left survivors in the record stream, the MBIST compare, the APB bridge's state
machine, the unwrap's slip compare and the wipe-off enable. Each got a sharper check in the
bench (record framing, exact loss counts, slip thresholds near the compare's edge, MBIST
compare timing), not a change of the design.

Each of the bench's checks was seen to fail once on a bad input: a sign flip in the wipe-off's
sine table (workload, 184 errors), a wrong channel number in the packer (workload, 152 errors)
and a 20 us watchdog (``BENCH FAIL watchdog``).

Weaknesses that remain
----------------------

- The SRAM wrappers' test-mode bypass is seen only through scan, which the bench does not run.
  The scan and four-state checks (``make check-scan``, ``make check-xprop``) cover it on the
  netlists.
- The MBIST fail bits are never seen set by the bench, since a faulty macro cannot be made
  without reaching inside the design. ``make check-mbist`` sets a stuck bit in a netlist copy.
- The collar's command window is reached only by a controller that breaks its own protocol.
- The round-robin order between channels is not predicted; per-channel order and whole records
  are checked.
- Not run: a register write in the cycle of the strobe that applies a generator set, a software
  write to entry e+1 in the cycle the steering reads it, and a clearing write in the cycle of a
  STATUS event or a dropped record.
- LOSS_COUNT saturation at 0xFFFF would need 65,535 dropped records and is not run.
- The bench's LAGS constant must equal ``pat_channel``'s default; a mismatch fails the first
  record.
- Every run releases and asserts each reset twice at the start, since flops behind a closed
  clock gate otherwise miss their reset edge in a two-state simulation from a random start.
