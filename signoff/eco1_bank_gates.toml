# Cardigan-SEQ ECO 1: the bank clock gates' own bench and its faults, shared by both ECO levels
