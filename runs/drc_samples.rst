DRC on more windows
===================

The sign-off command runs the kit's DRC deck on a sample of 10 um windows: 36
of the slice's 112 and 225 of the top's 1,121, drawn from a seed. On the
layouts of release run 1 (the same as those of ``slice_signoff_8`` and
``top_signoff_5``) we ran the ``drc`` check alone with two more seeds on the
slice and one more on the top, each into a folder of its own::

    signoff run signoff/spu_slice.toml --only drc --seed 2 -j 3 --out ...
    signoff run signoff/spu_slice.toml --only drc --seed 3 -j 3 --out ...
    signoff run signoff/spu_top.toml --only drc --seed 2 -j 8 --out ...

=====================  ==========  =====================  ==========  =======
level                  seed        windows                result      time
=====================  ==========  =====================  ==========  =======
``spu_slice``          default     36 of 112              pass        551 s
``spu_slice``          2           36 of 112              pass        520 s
``spu_slice``          3           36 of 112              pass        474 s
``spu_top``            default     225 of 1,121           pass        1,461 s
``spu_top``            2           225 of 1,121           pass        1,083 s
=====================  ==========  =====================  ==========  =======

The default draws are those of release run 1; their times are the time into
the whole run at which the check ended. No window of any draw had a marker outside the rules that stock blocks break
too. The draws overlap, and the command does not list which windows it took,
so the number of distinct windows checked is not known exactly; at most 108 of
the slice's 112 and 450 of the top's 1,121 windows have been checked. The rest
of each die is checked by the router alone, which reports no violation.
