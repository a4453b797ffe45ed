tile-synth-1: first synthesis of the fit tile
=============================================

The first synthesis of fit_tile with three lanes, at the slow corner with RVT,
LVT and SLVT cells, gave 42,970 cells, 9,711 registers and 6,528 um2 of cell
area (RVT 72.3%, LVT 16.1%, SLVT 11.5%). Four lanes would give about 54,000
cells, so three is the count nearest the plan's 24,000, and it is also the
least count that reaches 75 hypotheses a crossing. FIT_LANES stays at 3.

The tile is 1.8 times the planned size. The registers explain most of it: each
lane holds about 1,700 flops over ten stages, the window 1,470 and the former
1,540, and the kit's flops have an inverted output only, so many cost an
inverter too. The planned size in the specification is corrected to the
measured one rather than cutting function.

The synthesis estimate missed 1.0 ns by 133 ps in the candidate former's
pointer select (``u_former.pick_pointer[0]`` to ``u_former.token_index[1]``,
fan-outs of 118 and 165). Two reads past the end of an array were reported
(candidate_former and segment_queue).

Fix that followed: the former's issue, partner-mask, arrival-count and pick
paths each gained a register stage (tile-synth-2).
