base-make: the base's make without this tree's variables
=========================================================

Commit 0c3fabb, on release-6's finished build (clean checkout, base rebuilt from 572219d) and on a scratch copy of 572219d's tree that holds only its stage input records.

Cause
-----

In the first base rebuild of release 1.4, ``synth.inputs`` was written again at 08:52, while the rebuild was in its last stages, and the next make restarted the base's synthesis at 09:06. The other stage records kept the date of the start, 07:19. Release 1.3's ``flow/hash_inputs.sh`` writes each file's hash with the file's path less the shell's ``pwd``, and ``flow/design_files.py`` gives the RTL files as physical paths. When the caller's ``PWD`` names the base tree through the ``build/`` link, the shell under the inner make keeps that logical ``pwd``, the prefix does not match, and the record holds absolute paths. Its content then differs, so the stage is redone. The other records list relative paths and stay the same, as seen in that rebuild.

The scratch copy shows it with the target ``flow-inputs``, which writes only the records:

.. code-block:: text

   start (records of release-6's base)                        97cd4bdff8a2 rtl/ahb_bridge.sv
   make -C TREE from a shell whose PWD is TREE via a link      bc915ddc1150 /var/cache/pca-build/h7/basecopy/rtl/ahb_bridge.sv
   fixed form from the same shell                              97cd4bdff8a2 rtl/ahb_bridge.sv

A second path into the base was open as well. GNU make hands this tree's command-line variables to the inner make in ``MAKEFLAGS`` and in the environment, where they override release 1.3's own settings (``FLOW_VARIANT=metal`` would move ORFS's results of any stage that ran).

Fix and check
-------------

``flow/base.mk`` now starts the base's make in the tree's real path, under ``env -i`` with only the machine's tool variables (PATH, HOME, LANG, TMPDIR, TERM, FLOW_HOME, PDK_ROOT, PYTHON_EXE). In release-6's checkout, moved to 0c3fabb, the call was made from a shell in ``build/base/src`` through the link, with variables that the revision's make uses:

.. code-block:: text

   cd /var/cache/pca-rel6/build/base/src && make -C /var/cache/pca-rel6 base FLOW_VARIANT=metal NUM_CORES=4
   real 0m0.448s
   stage records and stamps: dates and hashes unchanged (diff empty)
   build/base/base_view.txt: nothing to be done, hash unchanged, equal to signoff/base_view.txt

Not run: a whole base rebuild under the new call. Release-7 does that from an empty build.
