# deliberate test bug: every RVT cell of the synthesis cell report turned into its SLVT twin
s/_ASAP7_75t_R$/_ASAP7_75t_SL/
