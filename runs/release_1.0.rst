..
   ===========================================================================
   release_1.0.rst : release record of the chevrotain hard macro, 1.0
   ===========================================================================

=====================================
Release 1.0 of ``chevrotain``
=====================================

1 Content
=========

Release 1.0 is the final database of run r11: the RTL of commit 3bf5eec,
the flow of commit f7c4410 and the project's checks of commit 30cbd60
(``runs/r10_r11_closure.rst``). Its sign-off and release run is given in
section 3.

The small views are committed in ``views/`` and are compared with the
rebuilt ones by the sign-off check ``rebuilt``:

- ``views/chevrotain.lef``: abstract, ``flow/views_abstract.tcl``
- ``views/chevrotain_slow_1p08V_125C.lib`` and
  ``views/chevrotain_fast_1p32V_m40C.lib``: timing models,
  ``flow/views_liberty.tcl``, one corner a session
- ``views/chevrotain.func.sdc`` and ``views/chevrotain.shift.sdc``:
  hand-off SDC, ``flow/views_sdc.tcl``
- ``views/chevrotain.scan.json``: scan description,
  ``flow/views_netlist.tcl``

All are written by ``make views``. The pin-order file
``pins/chevrotain.pins`` is held from RTL freeze.

2 Large views
=============

The large views are built by ``make BUILD=build/r11 views`` into
``build/r11/views/`` and are not committed. Their SHA-256 sums, from
``build/r11/views/SHA256SUMS``, were the same in the build of r11 and in
the rebuild of the views from a fresh clone of 30cbd60:

.. code-block:: text

   4e3ae5a6a52412089a462eb64a3e83558a0a44363379b969ae23f7f1a6429e80  chevrotain.gds
   969f59fb9abe8df7204ed789f1922a8bcd2aa0e68646ebc10030f4ad3be28c95  chevrotain.v
   6402ac984d807330b3b1c97dc0d656e5ce56dd9a1fb3622baa30e239b993f080  chevrotain.slow.spef
   f3d5b6c3e9c59e68e0a33a17b061e42513f3b05d7f8b22125e285aa2816c21ca  chevrotain.fast.spef

The GDS is that of ``make gds`` (``build/r11/final/chevrotain.gds``) and
was not written again by the rebuild.

3 Release run
=============

``make BUILD=build/r11 signoff SIGNOFF_FLAGS=--release`` from a fresh clone
of commit 30cbd60 read SIGNOFF PASS: 31 checks passed (lock, rebuilt and
record among them) and frozen, levels and faults had nothing to judge.
``signoff/pending`` is empty. The run is described in section 7 of
``runs/r10_r11_closure.rst``.

What the release leaves to the chip is listed in the README's status and in
``doc/integration.rst``: the density rules after the chip's fill, the
margin that the Liberty models give at the inputs, the untimed capture
cycle of scan and the balancing of the block's clock latency.

4 Rebuild
=========

Release 1.0 is commit ``701e454``, which adds only the README, this
record and the run record to the commit of its release run, ``30cbd60``. A tag ``v1.0``
is set on it where tags are kept, but nothing relies on one: a fresh clone
may hold no tags. The release is rebuilt from an empty build folder by

.. code-block:: text

   git clone REPOSITORY chevrotain-1.0
   cd chevrotain-1.0
   git checkout 701e454
   make signoff
