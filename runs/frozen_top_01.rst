frozen_top_01: the top's frozen check against a database or a netlist start
===========================================================================

Release 1.2 left the top's own layout as Release 1.1 built it, so its final
DEF equals the start DEF byte for byte, and the sign-off command refused to
compare them (``frozen.start is the final layout itself``, release_03). This
run asks whether the check can compare the two layouts when the start is
given another way, so that the next ECO that leaves the top unchanged can be
judged by the command.

Setup
-----

A worktree of Release 1.2's release commit cb4978a, with its build folder on
the working build of that release, and three starts copied aside from Release
1.1's routed top after its hold ECO (``results/.../eco/6_final.*``). The
copies equal those of the release run release_03 (DEF by MD5
118d25d273f02ddb296ecd071cd20dfc, the database byte for byte). Only the
``[frozen]`` table of ``signoff/foglia_spp_eco.toml`` was changed in the
worktree, and each run had its own ``--out``::

   signoff run signoff/foglia_spp_eco.toml --only frozen --out OUT -v

Results
-------

.. list-table::
   :header-rows: 1

   * - Start
     - keep
     - Verdict
   * - ``6_final.odb`` (the routed database)
     - netlist, placement, clock_tree, pins, outline
     - not compared, run error
   * - ``6_final.v`` (the routed netlist)
     - netlist, placement, clock_tree, pins, outline
     - not compared, run error
   * - ``6_final.v``
     - netlist, clock_tree, ports
     - PASS, 3 of 3 items, no change

With the database as start, the command's own OpenROAD could not read it::

   error run: openroad exited with 1: Error: incompatible database schema
   revision 0.139 > 0.129

The router writes its databases in schema 0.139 and the command reads up to
0.129, so a ``.odb`` from this flow can never be a start. With the netlist,
the command names the kinds that a netlist can show::

   error run: frozen.start is a netlist, which can show only ports, logic,
   netlist, clock_tree

and with the table cut to those kinds it compared and passed::

   PASS  frozen       3 of 3 items passed, 53 s
           pass netlist: 0 changes
           pass clock_tree: 0 changes
           pass ports: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0

Consequence
-----------

When a later ECO leaves the top's own layout unchanged, its ``[frozen]``
table gives the earlier release's routed netlist as start and keeps
``netlist``, ``clock_tree`` and ``ports``; the command then judges the top.
Placement, pins and outline cannot be judged from a netlist, and the DEF
that could show them is refused while it equals the final one, so those
three are still left to an own comparison of the two DEFs. When the top's
layout does change, the earlier DEF is a valid start and every kind can be
kept. Release 1.2's record and its ``tool:`` row stay as they were.
