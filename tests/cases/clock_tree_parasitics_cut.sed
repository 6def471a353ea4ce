# The parasitics of the first net, which has loads, are left out
/^\*D_NET \*1 /,/^\*END/d
