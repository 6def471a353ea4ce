# Cut the total off one bank's line of the power check's instance table
/^u_core\.gen_bank\[3\]\.u_bank\.u_mem\t/s/\t[^\t]*$//
