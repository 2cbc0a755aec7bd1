planted-1: a slice wrapper with one chip enable tied low
=========================================================

The 32-bit memory set's wrappers share the address, chip enable, write enable and clock of a role among its slices. A wrapper that failed to drive one slice's chip enable would still build, so its bench must fail on it. ``tests/cases/sram32_bad/sram_256x64.sv`` is ``rtl/sram32/sram_256x64.sv`` with slice 1's ``ce_in`` tied low, and ``tests/cases/sram32_bad/design.json`` is ``design_sram32.json`` with that wrapper instead, at commit 844ac99.

Sign-off's bench was run once on it, from a configuration that was ``signoff/pca_sram32.toml`` with that design file and was removed afterwards (``signoff run ... --only design,bench``, 20:12 to 20:13 UTC):

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   FAIL  bench        0 of 12 items passed, 32 s
           fail run/test=basic,seed=1: BENCH FAIL: basic: result 2 of case basic is 0002171358340193 last 0, expected 0002081b78b20193 last 0 (26641.713 ns, clk cycle 31945)
           fail run/test=workload,seed=1: BENCH FAIL: workload: result 2 of case workload is 000204e3bcbd030f last 0, expected 000209235d0e030f last 0 (25122.999 ns, clk cycle 30124)

Every one of the twelve runs failed at its first result that reads the upper 32 bits of an estimate. ``tests/cases/sram32_bad/run.sh`` runs ``tb/run.sh basic workload`` on the same design file and exits 1 on the failure, so ``make bad-inputs`` holds it as a bad input. On the committed wrappers the same bench passed 16 of 16 items (``signoff run signoff/pca_sram32.toml --only lock,design,bench``), and ``tb/run.sh`` passed all twelve runs.
