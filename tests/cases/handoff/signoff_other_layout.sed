s/"build\/spu_top\/8_final\.def"/"build\/spu_top\/7_eco.def"/
