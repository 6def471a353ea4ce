# Move the first flop of chain 0 onto a leaf 999 ps late at both corners
2s/ [-0-9.]* [-0-9.]*$/ 999.0 999.0/
