===============
Formal proofs
===============

The two mutants that survived the sign-off's draw, and the request queue row
read that synthesis warns about, had been answered by reasoning only. Two
proofs were added beside the open-vertex proof, and ``make check-formal`` runs
all three in CI. The figures come from a run of ``make check-formal`` at the
commit that added them, on one core, in 2 minutes 15 seconds.

Request queue rows
------------------

Synthesis warns that ``row_line[read_now]`` and ``row_slot[read_now]`` can
read past the last of the seven rows, since the index has three bits.
``checks/request_rows.sv`` is bound into the queue and claims that the read
row, the write row and the row being read stay on rows 0 to 6, together with
the queue's own three assertions. It assumes the room contract that the queue
asserts in simulation. The claims hold by induction at depth 4::

    claims: proving request_rows.sv on vaf_request_queue by induction
    claims: summary: successful proof by k-induction.
    claims: PASS, the claims hold in every reachable state

A claim that the write row stays on rows 0 to 3 fails at step 3, as it must.
A first false claim (the read row stays on rows 0 to 5) was neither proved nor
refuted at depth 4, because the read row needs six loads to reach row 6, and
the script counted that as a failure rather than a refutation.

Descriptor 0 stride staging on the falling edge
-----------------------------------------------

Survivor 13 inverts the clock at the stride gate of descriptor 0. A miter
(``checks/regfile_edge_miter.v``) holds the register file and a generated copy
with that change, tied to the same inputs, and compares all 1,430 output bits
at every step of a model in which the clock is an input. The clock gates' test
enable is held low, the core-clock inputs change only at rising edges, and
every flip-flop and latch of both copies starts at 0::

    gate edge: model with 62 inputs, 9773 latches and 8 properties
    gate edge: miter : i/o = 62/ 8  lat = 9614  and = 35200  lev = 77
    gate edge: miter : i/o = 62/ 8  lat = 4820  and = 16529  lev = 74
    gate edge: Property proved.  Time =    16.41 sec
    gate edge: PASS, every output equals the register file's in every state reached from zero

Signal correspondence merged the equal registers of the two copies (9,614 to
4,820 state bits) before property-directed reachability found the invariant.
In a trial without that step, reachability alone had not finished after 15
minutes.
With the commit gate's clock inverted instead, the outputs differ at frame
24::

    gate edge: Output 2 of miter "miter" was asserted in frame 24.  Time =     1.42 sec
    gate edge: PASS, the copy differs at the ports as expected

Not covered
-----------

- The stride-edge proof starts both copies from one state, all zero. It says
  nothing of copies that power up in different states before reset.
- The room contract of the request queue is checked only in simulation.
- The sign-off's mutant check still lists both survivors, since it reads the
  bench only.
