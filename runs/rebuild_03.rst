rebuild_03: release 2.2 rebuilt from its commit
===============================================

``make release-build RELEASE=2.2`` in the development checkout exported commit
327bdc5 with ``git archive`` into ``build/release/2.2``, ran ``make views`` there (the
whole flow from the RTL, sign-off's extraction with ``signoff run --only
parasitics`` and the views), and compared the rebuilt files with the checksums of
document "Avignon-AEC release 2.2" (``scripts/release_compare.py``). It ran from
18:26 to 18:34 UTC::

  release compare: 5 files against doc/release_2.2.rst
    same     build/release/2.2/build/flow/avignon_aec/views/avignon_aec.lef  481794d68c2d155b  (note 481794d68c2d155b)
    same     build/release/2.2/build/flow/avignon_aec/views/avignon_aec_fast_1p32V_m40C.lib  c91f5393c6ef58cd  (note c91f5393c6ef58cd)
    same     build/release/2.2/build/flow/avignon_aec/views/avignon_aec_slow_1p08V_125C.lib  df586141687ed8a3  (note df586141687ed8a3)
    same     build/release/2.2/build/flow/avignon_aec/views/avignon_aec_typ_1p20V_25C.lib  95dbbb89601c839a  (note 95dbbb89601c839a)
    same     build/release/2.2/build/flow/avignon_aec/final/avignon_aec.def  3a27cd623a7f9608  (note 3a27cd623a7f9608)
  release compare: PASS, 5 files equal the note

The abstract, the three Liberty files and the routed DEF equal the note. A first
call of the target, before the note was written, rebuilt the same files and stopped
at the comparison for want of the note; the comparison then run by hand on those
files also passed.
