Patches of the next change
==========================

A change made on the routed database of the last release is kept here as patches to ``rtl/``, ``model/``, ``tb/`` and ``tests/``, one file each, in the unified format that ``patch -p1`` reads from the repository root. ``make eco_sources`` applies them to a copy in ``build/eco_src``, and the stages of *fsi_core layout*, *Functional ECO*, build the change from there. Release 2.0 holds no patch.
