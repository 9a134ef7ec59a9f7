s/("build\/spu_top\/8_final\.def": ")[0-9a-f]{8}/\100000000/
