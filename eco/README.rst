ECOs on routed tops
===================

Both changes that were made in a routed top's metal are kept here as they
ran, for reference. The layout at the head is built from the RTL, so neither
stage is part of the build or of CI, and neither runs from this folder: each
one runs in a checkout of the commit below, where its files stand at the
paths given.

==========================  ===========  =======================================================
Change                      Runs at      Files here, and their place in that commit
==========================  ===========  =======================================================
ECO 1, confidence floor     ``47246f3``  ``eco1/``: ``eco1.tcl`` (``flow/``), ``eco_patch.py`` and
(release 1.1)                            ``eco_except.py`` (``scripts/``), ``rtl.patch`` and
                                         ``tb.patch`` (``eco/``), ``pcc_top_eco1_func.sdc``
                                         (``constraints/``), ``pcc_top_eco1.json``
                                         (``designs/``); ``tools/eco/eco1.mk`` (``tools/``)
ECO 2, class remap          ``c14dfb3``  ``eco2/``: ``eco2.tcl``, ``eco2_patch.tcl``,
(release 1.4)                            ``eco2_repair.tcl``, ``eco2_timing.tcl`` and
                                         ``eco2_trial.tcl`` (``flow/``), ``eco2_tables.py``
                                         (``scripts/``), ``rtl.patch`` and ``tb.patch``
                                         (``eco/``), ``pcc_top_eco2.json`` (``designs/``);
                                         ``tools/eco/eco2.mk`` and ``eco2_mutants.mk``
                                         (``tools/``)
==========================  ===========  =======================================================

ECO 1 patches release 1.0's routed top (commit d8e22c3) with new cells
placed beside the logic, and ECO 2 maps its patch onto the spare cells of
release 1.3.1's routed top (commit 9ef403e) in metal alone. Both patches are
in the RTL since commits d70e5f1 and dd647bf.
