Mutant check failed with no mutant on
=====================================

Run: ``signoff run signoff/ec_top.toml --only mutants`` on commit 6534c82.

The bench passed on the RTL, but the mutant check stopped before drawing a
mutant, because the run without a mutant failed on the RTL as Yosys reads
it::

    error run: with no mutant on, run test=workload of ec_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: BENCH ERROR cycle
    341: lane 0: word of cycle 332 gave fd204615e, model fd0048161

Every run with adaptation failed from the first updated word, and the
``config`` run, which makes no update, passed. Rebuilding with one lane
module at a time in its Yosys form pointed at ``ec_update``. There, the
store of error signs was written as ``error_store[3 * error_word +: 3]``.
Yosys writes that part-select with a signed, possibly negative base, which
Verilator reads as zero, so only the signs of word 0 were ever stored.

We rewrote the store as an array of eight 3-bit words, with a constant
index in each branch. We did not check whether the gate netlist of the
old RTL had the same fault; every lane run since was synthesized from the
new RTL. After the change the check ran: 26 of 30 mutants caught
over all modules and 17 of 20 in control logic, both above the bars.
