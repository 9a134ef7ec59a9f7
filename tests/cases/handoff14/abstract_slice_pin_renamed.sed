# in_tvalid renamed in_tvalid_n, in its PIN and END lines
s/^(  (PIN|END)) in_tvalid$/\1 in_tvalid_n/
