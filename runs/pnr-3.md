# Whole design after the area round, placement and the router choice

The whole design at 33d611d (every engine unit after its area round, before the link and
literal path fixes of 45bbaa7 and 4b8e5ad) was synthesized with `make synth` (24 min on a
loaded machine) and placed on seed 1 twice side by side, once with each router:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router1|router2 --seed 1 \
  --pre-route scripts/dump_placement.py ...
```

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 73,114 (87%) | 83,640 |
| TRELLIS_FF | 30,335 | 83,640 |
| DP16KD | 140 | 208 |
| MULT18X18D | 60 | 156 |

Placement took 844 s. The picture (runs/pnr-3-placement.png, drawn by
scripts/placement_picture.py from the cells' tiles before routing) shows the three engines
spread over the whole die, each around 30,600 cells, with the inbound link on the left and
the outbound link on the right as the pins require. Nothing keeps an engine in a band, so
the routes between an engine's units and from the links to the engines are long.

router2 did not converge: its overused wires fell from 90,137 to 9,416 by iteration 10 and
then rose again (9,988 at iteration 15), and the run was stopped.

```
Info:     iter=1 wires=1211749 overused=90137 overuse=109829 archfail=NA
Info:     iter=10 wires=1304556 overused=9416 overuse=9546 archfail=NA
Info:     iter=15 wires=1319947 overused=9988 overuse=10136 archfail=NA
```

router1 was still routing after 2,894 s with 28,742 arcs left when this record was
written; its clock figures are not available. The flow keeps router1.

Next: a floorplan that keeps each engine in a horizontal band, and a run of the design
with the path fixes on all four seeds (`make pnr`).
