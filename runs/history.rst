Build and release history
=========================

RTL freeze
----------

The RTL is frozen at commit 21688e7 (the files named in `design.json` and
`designs/tmu_bank.json`), with the outline of the targets table in the README.
A later RTL change needs a reason from a report, a review or a failing test.

Two changes followed, both at the top level. The hit-latency assertion in the
core waits for a known reset, because the reset-from-X simulation failed on it
(run sims-3). The idle-power miss of run top-signoff-1 brought a clock gate at
the root of the front end's and the core's clock, with its control and
assertions (commit e2081cf, run idle-1). Valid enables on the top's pipeline
registers were tried as well and left out, because they made the top too
large for its frozen outline and the coarse gate alone meets the target.

The bank's RTL is unchanged since the freeze. The ECO changes no RTL.

After release 1.1 the AHB slave changed once more. In both releases it lost
a transfer whose address phase fell in the first `hclk` cycle after `hresetn`
rises (run reset-first-1). Commit 007c69c holds such a transfer for one wait
state and answers it in the next cycle, and the 1.1 patch carries the same
change. Release 1.0 at commit 53bdca0 and release 1.1 at commit 8d10cbe have
the defect; the releases that replace them are commits d6cdf80 (1.0) and
24f5ada (1.1).

Clean-checkout builds
---------------------

Each build below is `make signoff` on a clean checkout with `build/` empty.

==========  =======  ========================  ====================  ====================================================
run         commit   releases                  time                  result
==========  =======  ========================  ====================  ====================================================
signoff-4   7b20920  1.0                       2 h 59 min 41 s       every sign-off run SIGNOFF PASS, every own check passed
signoff-5   a44533c  1.0 and 1.1               4 h 2 min             not complete, the ECO top's run ended for want of memory
signoff-6   0177924  1.0 and 1.1               4 h 50 min 15 s       all five runs SIGNOFF PASS, every own check passed
signoff-7   a95d3e3  1.0 and 1.1               5 h 4 min 32 s        the same results as signoff-6
==========  =======  ========================  ====================  ====================================================

Run signoff-4 built both levels from synthesis to GDS with their whole
sign-off runs, the kit update, the ECO of both levels and its sign-off runs,
the project's own checks of both builds and the hand-off views, on 15 cores.
Most of the time goes to the two tops' sign-off runs (their DRC alone about
90 minutes each), and the frozen and ECO chains run side by side. The release
bars (`signoff run --release`) were then run on the same clone and build with
the record of commit 53bdca0 (run release-1). `make release` takes about 2
hours 15 minutes more.

Run signoff-5 was the first with release 1.1. Three tops' sign-off runs ran at
once, a fourth was started by hand beside them, and the kernel ended the ECO
top's run for want of memory. Since commit 24e30d1, 1.1's sign-off run waits
for the frozen top's.

Run signoff-6 was made with that order and also wrote the hand-off of the
three builds. Release 1.1's sign-off run, which waits for the frozen top's,
took 2 hours 10 minutes of it. Every figure of its reports but the
simulator's run time equals those of runs signoff-4 and signoff-5. The
release bars of 1.1 took 73 minutes at `-j 8` (run release-2).

Run signoff-7 was a second build of the same design and flow, at commit
a95d3e3, which differs from 0177924 only in documents and records. It rebuilt
all three builds and ended with exit status 0. The five runs are SIGNOFF PASS
with every figure as in run signoff-6, the routed databases and DEF files
have the same checksums and every own check gave the same lines. The
hand-off manifest it wrote is byte for byte the committed one, with all 103
checksums the same, so a rebuild reproduces the hand-off.

Rebuild after the AHB fix
-------------------------

Every top was built again from synthesis on a clone of the fixed commits with
`build/` empty, and the sign-off runs, own checks and release bars were
started by hand in that clone (runs reset-signoff-1, reset-checks-1 and
release-4). The rebuilt frozen bank has the released bank's checksum. The
frozen and ECO tops are SIGNOFF PASS in their whole runs and under the
release bars. 1.1's patch needed one more forced register, and its whole run
and its release bars are SIGNOFF PASS (run release-5). Every own check of the
1.0 and 1.1 builds fails on its bad input there (run reset-faults-1).
1.2's recovery misses its cell goal on the rebuilt top (run
recovery-eco-2).

Run signoff-8 was `make signoff` on a clean checkout of the fixed design. It
rebuilt releases 1.0 and 1.1 with the same layout checksums and every figure
of run reset-signoff-1 but the simulator's run time, and its own checks and
hand-off as in runs reset-checks-1 and reset-signoff-1.
