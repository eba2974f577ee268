Function sign-off on the RTL
============================

``signoff run signoff/bandicoot_aln.toml --only lock,design,bench,coverage,mutants``
on commit 9eaf3de (4 refiner lanes), 7 minutes 21 seconds with 6 cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 439 s
    figures: bench_cycles_per_field=16384

Before it, the bench failed ``saturate`` and ``reset_cross``:

- ``saturate``: the bench's pixel source started on an ``apb_pclk`` edge after
  the register setup, so the first beat of field 0 (with ``px_sof``) could be
  replaced before a rising ``clk`` edge took it. The design then dropped the
  field, as the interface requires for beats before the first ``px_sof``.
  The source now starts on a falling ``clk`` edge.
- ``reset_cross``: a window write that landed in the macro one edge before a
  main reset ended with ``apb_pslverr``. SRAM write enables are now gated by
  the synchronized reset, and a window acknowledge loads the no-reset
  acknowledge registers even in reset, so the outcome rule holds (of 248 cut
  window writes, 46 end with an error and no effect and 202 land normally).

Four mutants survived, within the bars (26 of 30 and 14 of 20). One (R of a
vote bank out of reset valid) is now caught by resets that cut pass 1 in the
``conflicts`` run. The other three change no output that the interface
allows; the verification plan gives the reasons.
