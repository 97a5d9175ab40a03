Bench races
===========

Mutant run of ``signoff run signoff/kale_top.toml --only lock,design,bench,mutants`` at commit
f1fda56. The bench passed on the RTL in every run, but the mutant check first runs the bench
with no mutant on the RTL as Yosys reads it, and that failed:

::

   error run: with no mutant on, run test=workload of kale_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL, after: ERROR: reg_ack: design 0, model 1 (address 0000) (test workload, core cycle 351)

A trace of the register side in both simulations showed the same inputs and the same state up
to the edge at 398 ns, where the RTL took the request that the bench had raised at that edge
and the netlist took it one register cycle later. The bench drove its inputs with nonblocking
assignments at the rising edge, and which value a flop sampled in that time step depended on
the simulator's order of events, which differed between the two forms of the design.

Fix: the bench keeps driving at its rising edge, and the pins of the design and the model
follow at the falling edge, so that no input changes in a time step in which a flop samples it.
The resets stay direct, because they are asynchronous and a sampled copy can lose a short pulse
(the resets run caught exactly that on the first try). All nine runs pass again with the
latencies the specification gives (6, and 7 while an access holds the skid).
