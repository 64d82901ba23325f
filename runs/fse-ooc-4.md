# FSE decoder out of context, runs 5 and 6

Run 5 shifts the word buffer by an origin and then selects by the late `rest` field. Its
origin still contained the first sequence's `rest`, read through the first copy. Run 6
moved that `rest` into a second 25-way select. Command and settings as in run 1. Neither
version was committed.

| Figure | Run 5 | Run 6 |
|---|---|---|
| TRELLIS_COMB | 14,960 | not routed |
| TRELLIS_FF | 1,035 | not routed |
| Fmax `clk` | 30.73 MHz | 18.33 MHz estimate after placement |

In run 5 the origin shift sat behind the first copy: its amount depends on the first entry's
`rest`, so an 8-stage shift followed the table read, and the netlist depth count showed ten
LUT levels there. Run 6 was stopped after placement, because the estimate showed that
splitting the advance into more selects did not shorten the loop.

The loop as planned has two table selections that depend on each other in one cycle: the
first copy (RAM and 32-way select) gives the first entry, whose bits pick the candidate,
whose bits give the next state. Each 32-way select and each variable extraction costs about
two slice steps, and a step costs about 1 ns with its routing on this device, so the loop
cannot reach 10 ns while the first copy is read at the start of the cycle.

Fix for run 7: the first sequence's offset entry is held in registers. The candidate group is
read from a registered address, the pick comes from registered fields, and the next first
entry is read from the first copy at the row of the second sequence's successor group,
selected by the low bits of the pair's next state. The two fields that feed the pick are
registered next to the window.
