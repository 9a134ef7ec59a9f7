/^    - in_tvalid /,/;/ s/PLACED \( -?[0-9]+ /PLACED ( 999999 /
