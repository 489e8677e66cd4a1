# Line coverage

`make coverage` on a clean clone of 9759601 (the RTL of 37cf452 and the clock
grid in the sixteen-node runs), 2026-12-21: Verilator line coverage of rtl/
over the unit testbenches (control, host port, link MAC, link RAM, PHY,
recursive doubling, ring slice and geometry, reduce lane) and the eleven
sixteen-node CI parts. All twenty runs exited with 0, and the merge took 30
minutes on a loaded machine. `make coverage-check` sets the bar at 90%.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| bank | 151 | 139 | 92.1% |
| ctrl | 1,362 | 1,318 | 96.8% |
| host | 962 | 955 | 99.3% |
| lib | 84 | 84 | 100.0% |
| link | 1,125 | 1,079 | 95.9% |
| rd | 515 | 513 | 99.6% |
| reduce | 130 | 130 | 100.0% |
| ring | 746 | 742 | 99.5% |
| top | 86 | 76 | 88.4% |
| Total | 5,161 | 5,036 | 97.6% |

The lines never reached, by unit, with the reason where it was read:

| Unit | Lines | Reason |
|---|---|---|
| bank | secded72.sv 18-26, 28-30 | the check-matrix function runs at elaboration only |
| link | crc32_d16.sv 17-28, 30; crc32_d64.sv 16-27, 29 | the CRC matrix functions run at elaboration only |
| top | euporie_ar_top.sv 176-184, 186 | the ring-to-link table function runs at elaboration only |
| ctrl | control_dispatch.sv 701-708, 710-712 | the first-frame check, which only `make test-ctrl-rules` and `make test_digest_mismatch` reach, and neither is in the coverage set |
| ctrl | control_dispatch.sv 75, 812-814; control_links.sv 502-503, 515; control_records.sv 153-154, 210, 550, 570; control_registers.sv 94, 98, 142-158, 289-291 | not examined |
| host | host_dma.sv 454, 595, 629-630; host_packet_rx.sv 431; host_packet_tx.sv 486, 595 | not examined |
| link | link_phy_control.sv 173-176; link_phy_rx.sv 437-438, 475-476, 511-512, 532-533, 542, 560-564, 570, 574 | not examined |
| rd | rd_engine.sv 337, 932 | not examined |
| ring | ring_host.sv 166, ring_rx.sv 389, ring_slice.sv 309, ring_tx.sv 235 | not examined |

The set leaves out the control rules testbench, the transmit-path testbench,
the bit-cable part and the tests outside CI, and no full-length run was made
with coverage. The earlier figure, 98.1% on 88c8320, was over a smaller RTL.

## 30fbeef

`make coverage` on a clean clone of 30fbeef (2026-12-23, `-j6`, beside ten
place-and-route runs and three sixteen-node runs) exited with 0 and gives 97.6%
of the 5,676 lines that carry a Verilator point (5,541 reached):

| Unit | Lines | Covered | Share |
|---|---|---|---|
| bank | 151 | 139 | 92.1% |
| ctrl | 1,667 | 1,617 | 97.0% |
| host | 1,149 | 1,138 | 99.0% |
| lib | 84 | 84 | 100.0% |
| link | 1,139 | 1,093 | 96.0% |
| rd | 518 | 516 | 99.6% |
| reduce | 130 | 130 | 100.0% |
| ring | 751 | 747 | 99.5% |
| top | 87 | 77 | 88.5% |
| Total | 5,676 | 5,541 | 97.6% |

The set is the one above, so it leaves out `make test-ctrl-rules` and
`make test-ctrl-dispatch`. The control lines never reached in it are the
marks of an earlier use, the first-frame pick and its drop, the move of a
queued use's marks into its slot and the ECC raise of the recursive-doubling
part (control_dispatch.sv 572-575, 1156-1164, 1202-1204, 1217-1220,
1283-1285), which the rules testbench drives. The reasons for the other lines
were not examined again.
