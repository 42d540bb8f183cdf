# ECO 1 power bounds at TT, held against with_spec_mW of make power-modes (banks' Liberty and specification power included)
# bound = release 1.2 figure - 1.345 pJ x 2 edges x f per gated bank (16 idle, 8 shadow on the workload) + 1 mW for the gates + a margin under one bank's clock power
level                   mode  bound_mW
cardigan_seq_eco1       func  103
cardigan_seq_eco1       idle  61
cardigan_seq_1200_eco1  func  110
cardigan_seq_1200_eco1  idle  63
