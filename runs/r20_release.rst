===========================================
Run r20: Release 1.1, make signoff (clean)
===========================================

1. Run
======

``make signoff`` ran in a fresh clone of commit ``bf4fb78``, placed beside
the locked limits, with an empty build folder and an empty home, as the
release run of release 1.1. STATE_TO_FILL
