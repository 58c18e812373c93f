release_01: signoff run --release on release 1.0
================================================

A clean clone of commit 574ce48 ran ``make views`` and then ``signoff run
signoff/avignon_aec.toml --release -j 4``, in an empty home, beside the second run of
route_06 on the same machine. It took 62 minutes. The verdict line::

  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The release bars allow nothing open among the command's checks, and none was. The
rows of ``signoff/pending`` are under the project's own keys (``cells``,
``bin_latency_target`` and ``left_2nxn_vector``), which the command does not judge,
so they stay open beside this verdict. The rebuilt check found the committed abstract
and Liberty views equal to the clone's build, and the record check found every figure
within 2% of ``runs/signoff.csv``.

What the release run left out, as its notes say::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

The whole run of ``make signoff`` (route_06) runs the extra rules as well. The routed
DEF of this clone has the SHA-256 checksum
``8c6cee686b67a9d7269081fca94370305dbf8ce6e8cc40fa9918ffe51d129fe6``, the same as
the layout of the record runs and of the clean clones of commit 9f06e79.
