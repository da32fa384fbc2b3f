Bench cases for idle and wake-up, and the mutants after the core clock gate (run bench-3)
==========================================================================================

The bench gained the cases that the core clock gate calls for, and a case
for a mutant that the gate's new registers brought to light. Each case was
run on the design and on a copy of the RTL with the mutant applied by hand
(outside ``rtl/``, never committed).

New cases
---------

At the end of the ``alias`` run, after the alias checks:

- a quad after 600 idle cycles, and four quads after another 600, must each
  take the warm latency from acceptance to result (33 cycles) and give the
  reference result;
- a line fill that the memory holds back 400 cycles, and a descriptor fill
  and line fill held back 400 cycles each, into a unit that is otherwise
  quiet;
- a core reset of the minimum length while every bank waits for its line;
- LOAD of the second window's bases while idle, and INVALIDATE while idle
  after the second window's memory is rewritten, each followed by all 96
  quads against the expected results.

At the end of the ``reset_core`` run: core resets 1, 3 and 5 cycles after a
result of a steady 4:1 anisotropic stream (8 parts on 8 cycles a quad), so
that at least one falls between two parts of a quad. The first quads after
each must not carry the old partial total.

The bank's configuration now runs the ``alias`` run as well as the workload.

Hand-applied mutants
--------------------

=========================================================  ==============================================
mutant                                                     result
=========================================================  ==============================================
bank hit valid ``line_valid[{s1_set, 1'b0}]`` stuck at 1   caught by ``alias`` (152 mismatches)
bank ``rst_n_q`` stuck at 1                                caught by ``alias`` (watchdog in the core reset case)
accumulator ``fresh`` and ``conv_valid`` without reset     caught by ``reset_core`` (3 mismatches)
bank gate 2 test enable tied to 1                          caught by the design's idle-gate assertion
a quad's latency after idle made longer in a bench copy    caught by the latency check (35 against 33)
=========================================================  ==============================================

Sign-off figures
----------------

``signoff run signoff/tmu.toml --only lock,design,bench,mutants,coverage`` at
the core clock gate's RTL:

=====================  ============  =======================
figure                 before        after
=====================  ============  =======================
mutants, all modules   25 of 30      26 of 30 (bar 26)
mutants, control       18 of 20      18 of 20
coverage               \-            98.5% lines, 97.6% branches
=====================  ============  =======================

The bank's configuration caught 30 of 30 and 19 of 20. The workload's cycle
counts did not change (1024, 1023, 1017, five textures 1024), and the twelve
runs take 4.9 s of simulation together.

Survivors
---------

Four survive over all modules and two in control logic. None is answered by
a proof; each stands with its reasoning.

- ``!front_idle`` stuck at 1 in the core gate control, and the test pin of
  bank gate 2 stuck at 1: each only holds a gate open, which shows in power and
  not at the ports. The design's idle-gate assertion catches the second in a
  bench run, but mutant runs leave assertions out.
- ``!rst_n`` stuck at 0 in the bank gate enable: reset loads the 16-cycle
  hold on every edge, so a bank loses only the first of at least 62 reset
  edges of a legal core reset.
- Bit 5 of the lane adder in the colour conversion: equivalent. The low 11
  bits of the sum are shifted out or never carry, which an exhaustive
  script over every input of the adder confirmed. Sign-off's own proof of it
  did not finish.
- ``mergeable`` in the miss logic: every bank request of a head part is taken
  in one cycle and merges by ``same_line``, and no entry is busy when a new
  head's requests arrive, so no legal stimulus reaches it (reasoning, not a
  proof).
- ``fill_done`` in the request input: it costs one cycle after a descriptor
  fill, and the specification fixes no latency after a descriptor miss, so no
  check was written for it.

Not run: gate-level simulation of the new cases, which the whole sign-off
runs make.
