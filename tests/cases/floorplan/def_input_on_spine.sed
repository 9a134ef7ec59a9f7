/^    - in_tvalid /,/;/ s/(PLACED|FIXED) \( -?[0-9]+ /\1 ( 999999 /
