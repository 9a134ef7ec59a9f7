/^    - u_slice[0-7] spu_slice /d
