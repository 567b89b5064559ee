# Revision B1 on the routed b0-base top: the revision reads 0xB1 and read target 6 the capability
# word 0xB45. A read of target 4 or 6 sets row_high bit 0, and a read of target 6 bits 2, 6, 8, 9
# and 11, each through an AOI21 and an inverter ahead of the bit's D pin. Every term is ANDed with
# the local-read select _07232_ (ahead of the buffers that carry it to the AO32s, high only while the
# unit parks a local word; its buffered copy climbs to M7, the net itself stays on M2 to M5).
# Header target bits [27, 25, 24] are taken from the flops' QN outputs (_03597_, _03595_ and
# _03594_), bit 26 from its copy net5549 beside the decode. Group 17 lies 7 um from the row_high
# flops, group 40 30 um and group 38 36 um.

# LOCAL-READ SELECT, BUFFERED FOR THE SIX TERMS
use spare_g17_buf_1 as local_read_buffer
net b1_local_read
disconnect spare_g17_buf_1 A
connect spare_g17_buf_1 A _07232_
connect spare_g17_buf_1 Y b1_local_read

# HEADER BIT 26, FROM ITS COPY BESIDE THE DECODE
# The flop lies 150 um from group 17 around the hub's south end, where its QN broke the slew and
# capacitance limits. The base carries the bit (true polarity, net5549) to the configuration unit's
# own decode at 141 um, 122 um, and an inverter of group 17 takes it from there.
use spare_g17_inv_3 as target_bit_2_inverter
net b1_target_bit_2_n
disconnect spare_g17_inv_3 A
connect spare_g17_inv_3 A net5549
connect spare_g17_inv_3 Y b1_target_bit_2_n

# TARGET DECODE
# not_low = !(t3 == 0 && t0 == 0), target_4_or_6 = !t3 && t2 && !t0, target_6 = target_4_or_6 && t1
use spare_g17_nand2_0 as target_not_low
net b1_target_not_low
disconnect spare_g17_nand2_0 A
disconnect spare_g17_nand2_0 B
connect spare_g17_nand2_0 A _03597_
connect spare_g17_nand2_0 B _03594_
connect spare_g17_nand2_0 Y b1_target_not_low

use spare_g17_nor2_0 as target_4_or_6
net b1_target_4_or_6
disconnect spare_g17_nor2_0 A
disconnect spare_g17_nor2_0 B
connect spare_g17_nor2_0 A b1_target_not_low
connect spare_g17_nor2_0 B b1_target_bit_2_n
connect spare_g17_nor2_0 Y b1_target_4_or_6

use spare_g17_inv_0 as not_target_4_or_6
net b1_not_target_4_or_6
disconnect spare_g17_inv_0 A
connect spare_g17_inv_0 A b1_target_4_or_6
connect spare_g17_inv_0 Y b1_not_target_4_or_6

use spare_g17_nor2_1 as target_6
net b1_target_6
disconnect spare_g17_nor2_1 A
disconnect spare_g17_nor2_1 B
connect spare_g17_nor2_1 A b1_not_target_4_or_6
connect spare_g17_nor2_1 B _03595_
connect spare_g17_nor2_1 Y b1_target_6

# Groups 40 and 38 take target 6 through a buffer
use spare_g17_buf_0 as target_6_buffer
net b1_target_6_far
disconnect spare_g17_buf_0 A
connect spare_g17_buf_0 A b1_target_6
connect spare_g17_buf_0 Y b1_target_6_far

# ROW_HIGH BIT 0: target 4 or 6 (the old D net is the hold buffer's output)
use spare_g17_aoi21_0 as row_high_0_term
use spare_g17_inv_1 as row_high_0_or
net b1_row_high_0_n
net b1_row_high_0
disconnect spare_g17_aoi21_0 A1
disconnect spare_g17_aoi21_0 A2
disconnect spare_g17_aoi21_0 B
connect spare_g17_aoi21_0 A1 b1_local_read
connect spare_g17_aoi21_0 A2 b1_target_4_or_6
disconnect u_config.row_high\[0\]$_DFF_P_ D
connect spare_g17_aoi21_0 B net7840
connect spare_g17_aoi21_0 Y b1_row_high_0_n
disconnect spare_g17_inv_1 A
connect spare_g17_inv_1 A b1_row_high_0_n
connect spare_g17_inv_1 Y b1_row_high_0
connect u_config.row_high\[0\]$_DFF_P_ D b1_row_high_0

# ROW_HIGH BIT 2: target 6 (the old D net is the hold buffer's output)
use spare_g17_aoi21_1 as row_high_2_term
use spare_g17_inv_2 as row_high_2_or
net b1_row_high_2_n
net b1_row_high_2
disconnect spare_g17_aoi21_1 A1
disconnect spare_g17_aoi21_1 A2
disconnect spare_g17_aoi21_1 B
connect spare_g17_aoi21_1 A1 b1_local_read
connect spare_g17_aoi21_1 A2 b1_target_6
disconnect u_config.row_high\[2\]$_DFF_P_ D
connect spare_g17_aoi21_1 B net8654
connect spare_g17_aoi21_1 Y b1_row_high_2_n
disconnect spare_g17_inv_2 A
connect spare_g17_inv_2 A b1_row_high_2_n
connect spare_g17_inv_2 Y b1_row_high_2
connect u_config.row_high\[2\]$_DFF_P_ D b1_row_high_2

# ROW_HIGH BIT 6: target 6 (the old D net is the hold buffer's output)
use spare_g40_aoi21_0 as row_high_6_term
use spare_g40_inv_0 as row_high_6_or
net b1_row_high_6_n
net b1_row_high_6
disconnect spare_g40_aoi21_0 A1
disconnect spare_g40_aoi21_0 A2
disconnect spare_g40_aoi21_0 B
connect spare_g40_aoi21_0 A1 b1_local_read
connect spare_g40_aoi21_0 A2 b1_target_6_far
disconnect u_config.row_high\[6\]$_DFF_P_ D
connect spare_g40_aoi21_0 B net8670
connect spare_g40_aoi21_0 Y b1_row_high_6_n
disconnect spare_g40_inv_0 A
connect spare_g40_inv_0 A b1_row_high_6_n
connect spare_g40_inv_0 Y b1_row_high_6
connect u_config.row_high\[6\]$_DFF_P_ D b1_row_high_6

# ROW_HIGH BIT 8: target 6 (the old D net is the hold buffer's output)
use spare_g40_aoi21_1 as row_high_8_term
use spare_g40_inv_1 as row_high_8_or
net b1_row_high_8_n
net b1_row_high_8
disconnect spare_g40_aoi21_1 A1
disconnect spare_g40_aoi21_1 A2
disconnect spare_g40_aoi21_1 B
connect spare_g40_aoi21_1 A1 b1_local_read
connect spare_g40_aoi21_1 A2 b1_target_6_far
disconnect u_config.row_high\[8\]$_DFF_P_ D
connect spare_g40_aoi21_1 B net8671
connect spare_g40_aoi21_1 Y b1_row_high_8_n
disconnect spare_g40_inv_1 A
connect spare_g40_inv_1 A b1_row_high_8_n
connect spare_g40_inv_1 Y b1_row_high_8
connect u_config.row_high\[8\]$_DFF_P_ D b1_row_high_8

# ROW_HIGH BIT 9: target 6 (the old D net is the hold buffer's output)
use spare_g38_aoi21_0 as row_high_9_term
use spare_g38_inv_0 as row_high_9_or
net b1_row_high_9_n
net b1_row_high_9
disconnect spare_g38_aoi21_0 A1
disconnect spare_g38_aoi21_0 A2
disconnect spare_g38_aoi21_0 B
connect spare_g38_aoi21_0 A1 b1_local_read
connect spare_g38_aoi21_0 A2 b1_target_6_far
disconnect u_config.row_high\[9\]$_DFF_P_ D
connect spare_g38_aoi21_0 B net8652
connect spare_g38_aoi21_0 Y b1_row_high_9_n
disconnect spare_g38_inv_0 A
connect spare_g38_inv_0 A b1_row_high_9_n
connect spare_g38_inv_0 Y b1_row_high_9
connect u_config.row_high\[9\]$_DFF_P_ D b1_row_high_9

# ROW_HIGH BIT 11: target 6 (the old D net is the hold buffer's output)
use spare_g38_aoi21_1 as row_high_11_term
use spare_g38_inv_1 as row_high_11_or
net b1_row_high_11_n
net b1_row_high_11
disconnect spare_g38_aoi21_1 A1
disconnect spare_g38_aoi21_1 A2
disconnect spare_g38_aoi21_1 B
connect spare_g38_aoi21_1 A1 b1_local_read
connect spare_g38_aoi21_1 A2 b1_target_6_far
disconnect u_config.row_high\[11\]$_DFF_P_ D
connect spare_g38_aoi21_1 B net8664
connect spare_g38_aoi21_1 Y b1_row_high_11_n
disconnect spare_g38_inv_1 A
connect spare_g38_inv_1 A b1_row_high_11_n
connect spare_g38_inv_1 Y b1_row_high_11
connect u_config.row_high\[11\]$_DFF_P_ D b1_row_high_11
