Mutation analysis
=================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in control logic. On commit
``7498cba`` the benches catch 28 of the 30 (one more was proved to change no output) and 19 of the 20, against
bars of 26 and 14. Line and branch coverage are both 100%.

The first draw left four survivors. One was a real gap: bit 0 of the flush ROB ID stuck at 0 in the kill compare
of one entry of dispatch bank 1, which the flush cases never reached because they used only the first slots. The
flush run now fills banks in a ladder of ROB IDs and flushes from the youngest pair down, so every slot of every
bank holds the load just older than the flush ID, odd and even, across the wrap. That mutant now fails with
``dsp_credit: expected 0100, got 0110``. The reset runs also drive valid traffic on every input while a reset is
asserted and through the predictor sweep, and check that nothing is taken.

Three survivors remain, and we found no legal input that shows them at the ports:

* Bit 5 of ``backlog - 1`` in the credit backlog of bank 2. The difference is only used when the backlog is
  between 1 and 32, and the backlog never exceeds 14: credits held, loads in the block and the backlog add up to
  ``ENTRIES_PER_BANK``, which the bench checks every cycle. An instrumented copy saw at most 14 over all runs.
* The bank 0 clock gate's clock inverted. The gated fields then load at the falling edge of the enabled cycle,
  from register outputs, so they take the same values half a cycle early, and nothing reads them in that half
  cycle (an allocation writes a free slot, and a bank rewrite touches an entry that is still issued). Port traces
  of all twelve runs are identical with all four gates inverted.
* The reset of the D0 valid register removed. The register can then be 1 only in the cycle after the first low
  cycle of ``rst_n``, which is still in reset because ``rst_n`` must stay low for a whole ``axi_clk`` cycle, and
  the resets of the entries, the credit pulse and the D1 kill win there. A one-cycle reset, which the interface
  does not allow, shows it.

The clock gate mutant shows only inside the block. We tried a checker bound into the kit's clock-gating cell,
which fails a run when a gated clock rises other than at a rising edge of ``clk``, or is still high a quarter
period after ``clk`` falls. With it on ``b8e86df``, all twelve runs fail with the bank 0 gate inverted, and so
does the workload run with the gate of bank 1, 2 or 3 inverted (``gated clock rose while clk is 0``). The
mutation run then catches 29 of 30 and 19 of 20. The sign-off's design check does not accept a bench that
reaches inside the design, though::

    FAIL  design       13 of 14 items passed, 57 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/liq_clock_gate_check.sv:28 bind ICGx1_ASAP7_75t_R

The checker is therefore not part of the sign-off's bench, and the figures above stand. It is part of our own
simulator runs instead (``make bench``, ``tb/liq_clock_gate_check.sv``, commit after ``eeee26f``): all twelve runs
pass on the design as it is, and the workload run of a copy whose bank 0 gate takes the inverted clock fails
(``ERROR cycle 153 (179.340 ns): liq_tb.dut.bank[0].u_entries.u_clock_gate.u_icg.u_check: gated clock rose while
clk is 0, last rising edge of clk at 178.752 ns``). The mutant stays a survivor of the sign-off's mutation run,
where the checker cannot go.

These stay survivors, since the check cannot prove them.

The low-power grade
-------------------

The record run of ``liq_1ghz_lp`` at ``0d48a53`` drew its mutants from the gated sources. The benches caught 29
of 30 (one more was proved to change no output) and 19 of 20. The two survivors are two of the three above: bit 5
of ``backlog - 1`` in the credit backlog of bank 2, and the reset of the D0 valid register removed (drawn here as
``rst_n`` stuck at 1 in the logic of ``u_dispatch.word_valid_q``). No mutant of the entry gates was drawn. The
gated entries are covered beyond the locked bench by the lockstep simulation against the ungated sources, which
is no mutation run (run record "Lockstep simulation of the entry gates").

The area recovery
-----------------

The record run of ``liq_dense`` at ``3a70cf0`` drew its mutants from the same gated sources. The benches caught
29 of 30 (one more was proved to change no output) and 19 of 20, and the two survivors are again bit 5 of ``backlog - 1`` in the credit backlog of bank 2 and the reset of the
D0 valid register (``rst_n`` stuck at 1 in the logic of ``u_dispatch.word_valid_q``).
