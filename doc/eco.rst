Release 1.2 change: length of an atomic
=======================================

An atomic request (``CmpSwap`` or ``FetchAdd``) works on one 64-bit word, so
the header parser always hands it to the block with a length of 8. Until
Release 1.1 the key check judged an atomic only by the rules that every
``RECV`` meets, so an atomic whose length field was corrupted on the way still
passed whenever the key entry was long enough. From Release 1.2 an in-order
``RECV`` with opcode 3 passes the key check only when its length (operand
[31:0]) is exactly 8. Any other length fails the lookup, with everything that
a failed lookup does: a ``KEY_FAULT`` record, the pair marked as faulted, and
the state update kept.

Release 1.1 is signed off and frozen, so the change is made as an ECO. Its
RTL, scripts and databases stay as they are, and ``make`` still rebuilds
them. The change is a patch in ``eco/`` that make applies to a copy of the
sources, and a script that maps the change into the routed slice database.
From Release 1.3 the change is in the RTL itself, and the patches, scripts
and make targets named below are kept at Release 1.2's commit cb4978a.

RTL
---

The key check lives in the slice's completion unit. The returned entry is
compared with the fields that the slot stored at A+3, selected by the result's
slot number (``key_rsp_slot``, registered at the slice's input). The change
adds one term to that comparison::

   key_pass = valid && check bits && domain && rights[opcode] && access
              && slot_length <= entry_length
              && (slot_opcode != 3 || slot_length == 8)

``slot_opcode`` and ``slot_length`` are the values already selected for the
rights and length terms, so no register is added and the result still
reaches the slot in the cycle after the response, as before.

Netlist
-------

Synthesis flattens the slice and keeps only register names, so the ECO finds
the nets that it needs by their function (``scripts/eco/atomic_nets.py``). A
random simulation of the routed netlist (512 vectors over every register,
port and memory output) compares each net with the function it should have.
The slots' check bits and domains are drawn mostly equal to the returned
entry's, so that the key check passes in some of the vectors (21 of 512 with
seed 1). The ECO stops unless exactly one net matches each of these:

* the 32 bits of ``slot_length[key_rsp_slot]``, the selected length,
* the two bits of ``slot_opcode[key_rsp_slot]``, true, not inverted,
* the key fault, which is ``!key_pass``, taken ahead of any buffer. In
  Release 1.1 it is one gate output whose only load is the buffer that
  drives the 48 address gates and the 8 fault-flag gates of the slots.

The new logic is 13 cells, all LVT, and none of the weak ``xp`` sizes that
the flow bars:

* an inverter on length bit 3,
* eight ``OR4x1`` over the other 31 bits and the inverted bit 3, then two
  more over those eight, which give ``length != 8``,
* an ``OA211x2`` that gives ``atomic_bad = (length != 8) && opcode[0] &&
  opcode[1]``,
* an ``OR2x2`` put between the key fault and its buffer, so that the buffer
  now carries ``fault || atomic_bad``.

The cells are named ``eco_atomic_*`` and their nets ``atomic_*``. The
routed ECO netlist is proved equal to the patched RTL by the equivalence
tool (``make eco-equiv``) and by the sign-off command's equivalence checks.

Layout
------

The start database is the routed slice of Release 1.1 (``6_final.odb`` of
the base flow, after its hold ECO). Each new cell goes into a run of fill
cells (fillers and decaps) next to the pins that it joins, whose widths add
up exactly to the cell's width, so that the remaining fill stays where it
was and no start cell moves. Those fill cells are removed. The nets whose
pins change (the 32 length bits, the two opcode bits, the key fault and the
new nets) are routed again by incremental global and detailed routing. Setup
and hold are then repaired in every mode at the slow and fast corners on
extracted parasitics, and the repair may only add buffers and hold cells,
which are placed the same way. It found nothing to repair (run eco_01). The
result is written as its own flow variant, ``atomic``, beside Release 1.1's
database, with its DEF, GDS, netlist, parasitics and views.

Timing paths that the change lengthens:

* key response slot register to the slots' address and fault registers:
  slot multiplexer, two ``OR4``, ``OA211``, ``OR2`` and the buffer,
* every path through the key fault: one ``OR2`` more,
* the slot multiplexers' length outputs each drive one more input.

The top's layout is not changed. It is signed off again with the ECO
slice's views and GDS, and flat timing runs on the ECO slice's netlist and
parasitics.
