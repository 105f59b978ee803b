===============
R06 Mutant runs
===============

The sign-off mutant check drew 30 mutants over all modules and 20 more in
control logic, and ran the twelve bench runs against each.

Results
=======

Both runs passed the bars. The survivors are listed below.

==========================================================  ==========  ==========
Survivor                                                    ec1b452     962f972
==========================================================  ==========  ==========
Hedge lane threshold comparison, one bit stuck at 1         survived    caught
Greeks bank chip enable stuck at 1                          survived    not listed
Slice clock-gate test enable stuck at 1                     survived    survived
Intensity row-flag clock-gate enable inverted               survived    caught
Epoch counter armed flag cleared at the restart             survived    survived
==========================================================  ==========  ==========

Cause and fix
=============

The limits run now meets and misses each hedge threshold by 1 to 16 at every
forwarding distance, with net deltas near the ends of the 46-bit range. The
epochs run writes rows and reads them again 512 and 515 epochs later with the
slices idle between, where only the row flags keep the nine-bit stamp from
wrapping.

The Greeks enable was not among the survivors of the second run, which the
check reports when it sets a RAM pin change aside or replaces a mutant.
Reading the design found no port-visible effect of the two remaining
survivors. A clock gate held open only reloads pipeline stages that are not
valid, and the armed flag only matters in a cycle after the epoch restart in
which the fill ports are still closed, which does not arise. Neither is
proved, and both stay listed.
