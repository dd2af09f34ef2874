.. ---------------------------------------------------------------------------
.. README.rst  -  patches of the release 1.3 change
.. ---------------------------------------------------------------------------

=========================================
Fetch-Block Predictor: Release 1.3 Change
=========================================

1. Design
=========

The release 1.3 change adds configuration operation 3, which enables or
disables prediction for each thread. It is made by hand on spare gates in
the metal layers, so the base layers keep the function of release 1.2, and
the released RTL, reference model and testbench are not edited. The change
stands here as patches against them, one for each part, in unified format
for ``patch -p1`` from the project's root.

The following table gives the patches.

===============  ==================================  ==========================
Patch            Files                               Change
===============  ==================================  ==========================
``rtl.patch``    ``rtl/train_pipeline.sv``,          the ``thread_enable``
                 ``rtl/thread_select.sv``,           register, the record
                 ``rtl/fetch_predictor.sv``          discard, the read flags
``model.patch``  ``model/fetch_predictor_model.sv``  operation 3 and the
                                                     record discard
``bench.patch``  ``tb/fetch_predictor_env.sv``,      operation 3 in place of
                 ``tb/fetch_predictor_tb.sv``        the reserved code, the
                                                     run ``test=thread_enable``
===============  ==================================  ==========================

2. Use
======

``make patched`` copies ``rtl/``, ``model/``, ``models/`` and ``tb/`` into
``build/GRADE/patched/`` and applies the three patches there. It does so
again only when a copied file or a patch changes. ``design_eco.json`` (and
``design_900_eco.json`` for the 900 MHz grade) describe the patched copy
for the sign-off command, with the run ``test=thread_enable`` added to the
bench's runs. ``make bench-four-state-patched`` runs those runs in the
simulator in four states, and ``make bench-selftest`` runs the bench's
thread-enable faults on the copy (Fetch-Block Predictor: Testbench,
section 5).

A patch is renewed by editing a patched copy and writing the difference
against the released file, with paths ``a/FILE`` and ``b/FILE``.
