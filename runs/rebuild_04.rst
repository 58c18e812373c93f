rebuild_04: release 2.3 rebuilt from its commit
===============================================

``make release-build RELEASE=2.3`` in the development checkout exported commit
8ca824f with ``git archive`` into ``build/release/2.3`` and ran ``make eco-views``
there: the whole flow of 2.2 from the RTL, its views, the patched copy, the
metal-only stage, the ECO's GDS and sign-off's extraction of it, and the ECO's views.
It took 14 minutes, from 00:31 to 00:45 UTC, beside two sign-off runs.

The target's own comparison stopped, because the release note then gave the DEF's
checksum across a line break that ``scripts/release_compare.py`` does not read
(``no checksum of the routed DEF``). With the sentence on one line, the comparison run
by hand on the rebuilt files passed::

  release compare: 5 files against doc/release_2.3.rst
    same     build/release/2.3/build/eco/views/avignon_aec.lef  481794d68c2d155b  (note 481794d68c2d155b)
    same     build/release/2.3/build/eco/views/avignon_aec_fast_1p32V_m40C.lib  98932fee4fceab85  (note 98932fee4fceab85)
    same     build/release/2.3/build/eco/views/avignon_aec_slow_1p08V_125C.lib  42883109f425a238  (note 42883109f425a238)
    same     build/release/2.3/build/eco/views/avignon_aec_typ_1p20V_25C.lib  eba768e9597b579f  (note eba768e9597b579f)
    same     build/release/2.3/build/eco/final/avignon_aec.def  f27160a8bead2cc1  (note f27160a8bead2cc1)
  release compare: PASS, 5 files equal the note

The abstract, the three Liberty files and the routed DEF of the ECO level equal the
note, so the metal-only stage gives the same layout in a fresh build.
