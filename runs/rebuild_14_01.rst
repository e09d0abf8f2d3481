rebuild_14_01: Release 1.4 rebuilt from its commit without the lock
====================================================================

The 800 MHz grade stays Release 1.4, commit 59093f1. Its own lock check now
fails beside the locked limits, which hold the 1.0 GHz grade's files, so it
is rebuilt in a folder with no locked limits beside it, where the lock check
has nothing to compare (LOCK N/A). This was the first run of Release 1.5's
work, on an empty build folder and ``HOME``, at four threads::

   git clone <repository> foglia-spp-1.4 && cd foglia-spp-1.4 && git checkout 59093f1
   make synth slice-abstract top-final top-eco metal-synth metal-change

It took 9 min 7 s and ended with ``RC=0``. The DEFs are release_05's, byte
for byte:

::

   2597c2eee126435ad8901a08bdb34627  spp_slice base/6_final.def
   e4ce1b9f5b7c5473222be1254aa8b73b  foglia_spp eco/6_final.def (the change's start)
   c85c702956af43aeb0f26a0f329b993e  foglia_spp rev1/6_final.def (Release 1.4's top)

The changed top's GDS has the SHA-256
77431c36ede486efb8d1326ea075ed10c12bc674cf928d55cbb5cea37f70fd7e, against
af76993f5f3f486645f305e758325b1e5cee589349b69d9744fd50fe5622fdeb in
release_05. The two files have the same length (76,109,074 bytes) and
differ in 918 bytes, all inside the time stamps of the library and of its
153 structures (BGNLIB and BGNSTR records), which the GDS merge writes from
the clock. With those time stamps set to zero, both files hash to
4a50b39474ae0463388c056b3d0819d985aad6f70f1fdb5a88672eb0cddb1fbb. The
rebuilt GDS is therefore release_05's in every record but the time stamps,
and a DRC draw on it checks release_05's shapes.

DRC draws on the rebuilt GDS
----------------------------

drc_05 left five windows beside the change unchecked on Release 1.4's GDS
(14 19, 15 19, 17 16, 19 19 and 20 19). Seed 4's window list, clipped in
drc_05 before it was stopped, holds none of them. Four draws were started
on the rebuilt GDS in its clone, at five threads each, each into a folder
of its own::

   signoff run signoff/foglia_spp_eco.toml --only drc --seed N -j 5 --out build/drc/foglia_spp_eco_seedN

A draw clips all of its 174 windows before the deck runs on any, so its list
is known within minutes. Seeds 5 and 6 started at 22:19; seed 5's list held
none of the five and it was stopped at 22:29. Seeds 7 and 8 started at
22:29; seed 7's list held none of the five and it was stopped at 22:38.
Seed 6's list held 17 16 and seed 8's held 20 19, but both were stopped with
the others by mistake: each pair had been started from one shell and shared
its process group, so stopping one stopped both. Seed 6 had finished 15 of
its 174 windows and seed 8 six, and neither reached the deck's verdict, so
the four draws count for nothing. Together their lists held only two of the
five windows, so even finished they would have left 14 19, 15 19 and 19 19
open. The five windows stay unchecked on Release 1.4's GDS: the plan for
this grade allowed at most four draws on the rebuilt GDS, and all four were
spent. The windows are listed as open in Release 1.4's record and in
Release 1.5's open items.
