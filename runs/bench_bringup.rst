Testbench bring-up and first mutants
====================================

The bench was written from the specification while the RTL was written, so its first
runs against the complete RTL decided several things.

Simulator race. In the simulator that sign-off uses, all eleven runs failed
(``SNAP_ROWS 0``, lost APB writes), while the other simulator passed them. The bench
drove the block's inputs with nonblocking assignments at the clock edge, and that
simulator let some of those updates reach the block's registers at the same edge.
The bench now drives every input a quarter period after the edge, and its monitors
read the reset pins as the block sees them. All eleven runs then passed in both
simulators (commit 6964219).

Mutation reader. ``signoff run --only mutants`` runs the bench on the RTL as the
mutation flow reads it, and there the payload and ``rq_`` words came out wrong
(``seen 00000000000000be`` for ``73e2df3d04e83fbe``). Writes through a variable
part-select (``word[8 * fill +: 8] <= ...``) in the packer and the requantizer were
read differently; they became loops over constant lanes (commit e3c9293).

First mutants (commit e3c9293): 22 of 30 caught over all modules (85% needed) and
16 of 20 in control logic (70% needed). The survivors named the gaps in the cases:
no overflow mark with bit 20 set, no re-encode on slices 1 and 2, no row coded after
reset without ``frame_first``, no slice switching to a new slice quantizer while
another slice has not, and no refused commit.

Bench figures (sign-off's bench check, commit 04292c2): 11 of 11 runs pass,
``bench_bin_rate_pm`` 945 (at least 900 required), ``bench_cycles`` 11,206.
