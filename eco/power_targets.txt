# Power bounds at TT, held against with_spec_mW of make power-modes (banks' Liberty and specification power included). scripts/power_bounds.py writes the blocks of cardigan_seq_compact and cardigan_seq_compact_b; the ECO 1 and ECO 2 rows are set by hand.
# ECO 1: func is the whole workload run and keeps its bounds; stream is the same run's throughput window.
# stream and idle: the grade's figure, less one bank's clock power (1.345 pJ x 2 edges x f: 2.858 mW at
# 1.0625 GHz, 3.228 mW at 1.2 GHz) for each bank that the gates stop (8 shadow banks in the stream, all 16
# idle), plus the gates' measured cost in that mode, plus a margin of 1.4 or 1.6 mW, under half a bank's
# clock power, so that one gate held open misses a bound. Grade figures of make power-modes on runs
# signoff and g1200 (released 169.80 stream, 103.23 idle; grade 1200 186.55 and 111.33 mW); gates 0.037
# and 0.010 mW, 0.041 and 0.012 mW. Bounds rounded down to 10 uW.
level                   mode    bound_mW
cardigan_seq_eco1       func    103
cardigan_seq_eco1       stream  148.37
cardigan_seq_eco1       idle    58.91
cardigan_seq_1200_eco1  func    110
cardigan_seq_1200_eco1  stream  162.36
cardigan_seq_1200_eco1  idle    61.29
# ECO 2 on the compact derivative keeps the derivative's bounds, as its limits say; set by hand.
cardigan_seq_compact_eco2 func  103
cardigan_seq_compact_eco2 stream 148.35
cardigan_seq_compact_eco2 idle  58.91
# cardigan_seq_compact: written by scripts/power_bounds.py from make power-modes of the level, as built and with the 16 bank gates held open.
# Each bank's clock power is its idle power with its gate open less that with it shut: 2.859 mW (2.691 pJ a cycle at 0.941176 ns) for each of the 16.
# Margin 1.4 mW, under half the smallest bank's clock power. Each bound is rounded down to 10 uW and capped at cardigan_seq_eco1's; func stays a cap only.
# idle: reference 103.36, less 16 banks 45.741, plus gates 0.024, plus margin 1.4 = 59.043, capped at 58.91
# stream: reference 169.73, less 8 banks 22.870, plus gates 0.162, plus margin 1.4 = 148.421, capped at 148.37
cardigan_seq_compact    func    103
cardigan_seq_compact    stream  148.37
cardigan_seq_compact    idle    58.91
# cardigan_seq_compact_b: written by scripts/power_bounds.py from make power-modes of the level, as built and with the 16 bank gates held open.
# Each bank's clock power is its idle power with its gate open less that with it shut: 2.859 mW (2.691 pJ a cycle at 0.941176 ns) for each of the 16.
# Margin 1.4 mW, under half the smallest bank's clock power. Each bound is rounded down to 10 uW and capped at cardigan_seq_compact's; func stays a cap only.
# idle: reference 103.34, less 16 banks 45.741, plus gates 0.024, plus margin 1.4 = 59.023, capped at 58.91
# stream: reference 169.59, less 8 banks 22.870, plus gates 0.162, plus margin 1.4 = 148.281
cardigan_seq_compact_b  func    103
cardigan_seq_compact_b  stream  148.28
cardigan_seq_compact_b  idle    58.91
