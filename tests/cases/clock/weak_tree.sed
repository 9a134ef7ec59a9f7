/^ *- clkbuf/ s/BUFx[0-9]+f?_ASAP7_75t_L/BUFx2_ASAP7_75t_R/
