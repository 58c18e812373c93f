rebuild_02: release 2.1 rebuilt from its commit
===============================================

``make release-build RELEASE=2.1`` in the development checkout exported commit
f3c8daa with ``git archive`` into ``build/release/2.1``, ran ``make views`` there, and
compared the rebuilt files with the checksums of document "Avignon-AEC release 2.1"
(``scripts/release_compare.py``)::

  release compare: 5 files against doc/release_2.1.rst
    same     build/release/2.1/build/flow/avignon_aec/views/avignon_aec.lef  481794d68c2d155b  (note 481794d68c2d155b)
    same     build/release/2.1/build/flow/avignon_aec/views/avignon_aec_fast_1p32V_m40C.lib  cc8388f7840cf726  (note cc8388f7840cf726)
    same     build/release/2.1/build/flow/avignon_aec/views/avignon_aec_slow_1p08V_125C.lib  bd3fd7411605b4a7  (note bd3fd7411605b4a7)
    same     build/release/2.1/build/flow/avignon_aec/views/avignon_aec_typ_1p20V_25C.lib  df87895ce456ef78  (note df87895ce456ef78)
    same     build/release/2.1/build/flow/avignon_aec/final/avignon_aec.def  3a27cd623a7f9608  (note 3a27cd623a7f9608)
  release compare: PASS, 5 files equal the note

The abstract, the three Liberty files and the routed DEF equal the note. The same
target takes ``RELEASE=2.0`` (commit 4745042), which was not run in this session.
