First mutant runs
=================

The sign-off command's mutant check ran on the slice with the twelve testbench runs, once beside development and once
in the first CI function run, on the same draw of mutants.

::

   fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent)
   control: 70 % in the CI function run (at least 70, passed); 65 %, 13 of 20, in the first run

Survivors, by what they touch:

- tracker entries of high index (entries 24, 38, 54, 58, 62, 73, 90 and 91 of a bank's 96), which the workload
  seldom fills,
- the idle bit while one bank is still busy (``st_busy`` of bank 3 stuck at 0 in ``bank_xbar``), and a pending BIRsp
  request in a bank's busy flag,
- the choice between two slots in the job slots, the turn between BIRsp and eviction completions in the snoop engine,
  and the round robin of the response merge in ``drs_path``,
- a clock gate's test enable, which no functional run raises,
- data bit 52 of the ECC decoder and bit 22 of the fill encoder, which the specified injection (bits 0 and 1) can't
  reach,
- the poisoned-set branches of the victim choice and the BISnp wait.

Second run
----------

The testbench gained three phases: every tracker index of every bank held at once with a BISnp to each held read,
the idle bit against BIRsps held back in each bank in turn, and a double error with reads into the poisoned set. The
bench check still passes all 16 items (71 s). The mutant check then caught 23 of 30 over all modules (77%, bar 85%)
and 16 of 20 in control logic (80%, bar 70%).

Left: a clock gate's test enable (scan enable is held low in every functional run), ECC decoder bit 52 (the
injection flips bits 0 and 1 only), the busy flags of banks 2 and 3 and a pending BIRsp request in a bank's busy flag
(every state that the pins can hold also keeps a top queue or directory entry busy, which already clears the idle
bit), the fairness of two arbiters (only starvation would show, and the specification gives no bound), and four
control mutants of this draw in the poisoned-set branches and a tracker entry's wait kind, not yet addressed. The
check takes about 21 minutes at six cores.
