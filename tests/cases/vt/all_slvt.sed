s/^( *\w+)_ASAP7_75t_(R|L) /\1_ASAP7_75t_SL /
