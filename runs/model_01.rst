model_01: the protocol models on Release 1.3
============================================

``make model`` on the working tree of Release 1.3 (the models in
``murphi/`` have not changed since they were written), rumur 2025.02.02
from the distribution's package, two threads, on 2026-12-21, beside the
layout stages of a release run (four threads) and before its sign-off
checks began. The whole target took 351 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``transport``
     - 442,697
     - 119 s
     - no error
   * - ``slice_pipeline``
     - 424,524
     - 205 s
     - no error
   * - ``transport`` with ``CREDITS_FROM_SPAN`` false
     - 1,884
     - under 1 s
     - deadlock, as expected
   * - ``slice_pipeline`` with ``MATCH_ON_ROW`` false
     - 63,142
     - 7 s
     - stale context read, as expected

The state counts of the two models equal those of *Protocol models*,
"Running them"; the mutants' counts differ a little, as that section says
they may, since a mutant run stops at its first error and its count follows
the thread schedule.

What these runs do not show: the models hold the transport rules and the
slice pipeline's ordering, not the key check, so Release 1.2's change (an
atomic's length is 8) is outside them and is judged by the bench and the
reference model only.
