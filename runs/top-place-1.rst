===============================
Top, first placement (fe2a26d)
===============================

The top was placed with partition views written from the partition's placed database, one corner per session.
Timing misses badly, and global routing overflows.

The die is 347.166 x 312.12 um. The partitions stand at y = 72.192 um above the 70 um strip, 83.952 um apart
(5.058 um channels). The register files sit along the south edge from x = 48.24 to 204.34 um in data-flow order.
The top's own logic is 46,728 cells (43,366 without buffers and ties), about 2.9 times the estimate of 16,000,
mostly the return buffer (6,474 flops).

The worst path enters a partition's write data pin::

    Startpoint: u_ingress.part_wr_data[508]
    Endpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
    480.2   data arrival time
    -489.8  macro clock tree delay
    -316.8  slack (VIOLATED)

The partition view was written before the partition's clock tree, and it charges 490 ps of clock latency against
the top, so every path into a partition reads about 490 ps worse than it is. The figures across the partition
boundary are therefore not trusted until the views come from a routed partition. Inside the top, 254 of 12,644 flop
endpoints fail, the worst at -161 ps (link memory read data to the free-list prefetch). The dequeue loop into the
register files has +96 ps. ``wr_ready`` misses by 51 ps, because the synchronized reset's high-fanout tree sits on
its output path.

Global route overflow is 51,439 (M2 34,987, M4 8,352, M6 5,147, M3 2,627, M5 264, M7 62). About 11,500 overflowing
tiles lie over u_part1 and u_part2, where strip nets at y = 66 to 69 um were detoured over the partitions, and about
1,100 lie in the strip around the register files. The band under the partitions' pins is over capacity. This is the
write broadcast and response chain risk of the statement of work. No fix was tried yet, since a global route of this
database takes an hour.

Next steps: views from the routed partition, a low-density band under the partition pins, and a look at the strip
height and the register-file row.
