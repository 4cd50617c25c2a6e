Gate-level simulation from random starts
=========================================

Sign-off's gate-level simulation of release 1.1 failed on the synthesized
netlist from random start 3. Every run stopped at the third rx_clk edge in
the error power memory of tone lane 1, with a read and a write of one address,
before the reset held from time zero had reached the memory enables (see the
run record "Whole sign-off run of the 1.1 build"). The bench's memory models
armed their check on the first edge with both ports idle, which a random
power-up state can give. The models now arm after 16 read-clock edges in a
row with both ports idle, and a run that ends unarmed fails. The verification
document derives the number: at most 4 edges carry power-up enables, and the
shortest reset leaves at least 36 idle edges.

Runs of the changed models
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
   * - ``make bench``, the eleven runs on the RTL
     - none
     - 11 of 11 passed
   * - ``make unit`` and ``make reset-check``
     - the synthesized netlist of 8f07586 in the reset check
     - all passed
   * - ``signoff run --only gatesim`` on the build of 8f07586
     - synthesized and final, all ones and sign-off's three random starts
     - 88 of 88 runs passed; the item that failed was the ``tb/pending`` row,
       under which nothing failed any more, and the row was removed
   * - the same on a rebuild of release 1.0 (e46957a)
     - synthesized and final
     - 88 of 88 runs passed, 647 s
   * - ``scripts/gatesim_starts.sh``, seeds 4 to 23, on release 1.0
     - synthesized and final
     - 440 of 440 runs passed
   * - fault ``fault_power_same_address.patch``, the bench on the RTL
     - none
     - 11 of 11 runs failed, each at the first read of an error power memory
       after the check armed, for example ``read and write of address 5 on
       one edge``
   * - fault ``fault_power_never_idle.patch``, the bench on the RTL
     - none
     - 11 of 11 runs failed with ``read and write check never armed`` in all
       four tone lanes; each printed ``BENCH PASS`` first
   * - ``make scan-shift-routed`` with the models
     - final
     - failed: shift data on the enables kept the check from arming, and six
       memories reported ``never armed`` at the end

The scan shift simulation now uses stand-in memories with the models' ports
and constant read data, since shifting reads no memory, and it passed on the
1.2 layout with all 16 chains.

Release 1.0
-----------

Commit e46957a was built with ``make gds`` in a folder of its own from an
empty build folder, and its synthesized and final netlists were simulated
with the fixed models from all ones, sign-off's three random starts and 20
more. All 528 runs passed. A chip team that holds release 1.0 holds a lane
that passes the corrected bench from every start tried.

Release 1.2
-----------

The whole sign-off run of the clean build of 4438b95 (see the run record
"Whole sign-off run of the 1.2 build") passed all 88 gate-level runs, and
``scripts/gatesim_starts.sh`` then ran the same eleven runs on both netlists
from seeds 4 to 23::

    gatesim_starts: 440 passed, 0 failed of 440 in 453 s
    gatesim_starts: synth: 220 passed, 0 failed
    gatesim_starts: final: 220 passed, 0 failed

No start failed after the reset had acted, so the lane needed no change.

Release 2.2
-----------

The release run of the build of 170834d (see the run record "Layout and
sign-off of release 2.2") passed all 96 gate-level runs of its twelve bench
runs, the clean link and the reset sweep among them. ``make gatesim-starts``
then ran the twelve on both of its netlists from seeds 4 to 23, eight at a
time beside a sign-off run::

    gatesim_starts: 480 passed, 0 failed of 480 in 1258 s
    gatesim_starts: synth: 240 passed, 0 failed
    gatesim_starts: final: 240 passed, 0 failed

Not run: starts beyond seed 23, and runs with a timing annotation, which
sign-off's gate-level simulation does not make either.
