# Whole design, first synthesis and pack

The whole design at f3284bd was synthesized with `make synth` (Yosys `read_slang`,
`synth_ecp5 -top zstd_offload_top`) and packed with `make pack`
(`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only`). Synthesis took 25 min 25 s
of wall time on a machine shared with other runs (`memory_libmap` 441 s, `abc9` 439 s).

```
      118772   LUT4
       11883   CCU2C
        2709   TRELLIS_DPR16X4
       43370   TRELLIS_FF
         125   DP16KD
          90   MULT18X18D
Info:         TRELLIS_COMB:  168242/  83640   201%
Info:           TRELLIS_FF:   43370/  83640    51%
Info:               DP16KD:     125/    208    60%
Info:           MULT18X18D:      90/    156    57%
```

The design is twice the device, so no placement was attempted. Each engine unit was then
synthesized alone (synthesis only, `synth_ecp5`, about 16:00) to find where the logic goes.

| Unit | LUT4 | CCU2C | DPR16X4 | Estimate (LUT) | Out-of-context Fmax |
|---|---|---|---|---|---|
| huf_decoder | 15,752 | 1,355 | 104 | 2,400 | 55.8 MHz (two symbols a stream) |
| fse_decoder | 11,276 | 321 | 419 | 7,500 with the offset banks | 34.6 MHz (pair loop) |
| executor | 5,949 | 699 | 51 | 2,800 | 74.2 MHz |
| segmenter with XXH64 | 4,241 | 588 | 0 | 1,200 | 109.9 MHz |
| hdr_stage | 4,809 | 838 | 202 | 2,300 | 82.4 MHz |
| frame_buffer | 444 | 6 | 0 | in the parser's figure | 100.3 MHz |

Every unit is two to seven times its estimate, and the two throughput loops of the plan
(the FSE pair loop and two Huffman symbols per stream and cycle) are both far from 75 MHz
after seven and five restructurings (runs/fse-ooc-1.md to fse-ooc-7.md, runs/huf-ooc-1.md).

Decision: each engine gets a budget of 18,500 TRELLIS_COMB (three engines and the links
under about 75% of the device) and every engine unit must reach 100 MHz out of context. The
pair loop and the two-symbol Huffman form stay recorded as missed targets with their best
figures (58 MHz hand-mapped, 55.8 MHz) and are turned off in the product build, which
misses the 1.48 sequences a cycle and 4.44 B a cycle on literal-only blocks. The literal and
content streams are narrowed from 16 to 8 bytes a cycle.

Not run: placement and routing, since packing already fails on capacity.
