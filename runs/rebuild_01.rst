rebuild_01: release 1.1 rebuilt from its commit
===============================================

``make release-build RELEASE=1.1`` ran on commit 2f5fe28 on 2026-12-24. It exported
the release commit 1cae620 into ``build/release/1.1`` and ran ``make eco-views``
there, which builds release 1.0 to GDS and its views, then the patched copy of
functional ECO 1, its synthesis, patch, ECO layout, GDS and views. The build took 7
minutes on four threads, and the comparison with the checksums of the release note
"Avignon-AEC release 1.1", section Views, printed::

  release compare: 5 files against doc/release_1.1.rst
    same     build/release/1.1/build/eco/views/avignon_aec.lef  146389682ede510d  (note 146389682ede510d)
    same     build/release/1.1/build/eco/views/avignon_aec_fast_1p32V_m40C.lib  e43362e89cd3660b  (note e43362e89cd3660b)
    same     build/release/1.1/build/eco/views/avignon_aec_slow_1p08V_125C.lib  7dd19bff9ae7dc02  (note 7dd19bff9ae7dc02)
    same     build/release/1.1/build/eco/views/avignon_aec_typ_1p20V_25C.lib  c25eef9da16fe61f  (note c25eef9da16fe61f)
    same     build/release/1.1/build/eco/final/avignon_aec.def  320256dfd6d7dfcd  (note 320256dfd6d7dfcd)
  release compare: PASS, 5 files equal the note

The routed DEF, the abstract and the three Liberty files of release 1.1 are therefore
reproduced byte for byte. The comparison was seen to fail once, on the same files
read against the note of release 1.0 (4 of 5 differ, the LEF being shared). Release
1.0 (``RELEASE=1.0``) was not rebuilt in this run. The GDS carries its build date
and is not compared.
