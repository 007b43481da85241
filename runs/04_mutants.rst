Mutants of the first bench
==========================

The sign-off command's mutant check ran the ten bench runs against 50
mutants drawn over the RTL (30 over all modules, 20 in control logic) at
commit 5bffb01. It passed its bars but left four survivors, and each got a
better test at commit 4fcba87:

=========================================  ==========================================  ===========
Mutant                                     Better test                                  After
=========================================  ==========================================  ===========
Negative clamp of y0 off by bit 11         Every slot of every lane driven to both      caught
(lane distance, ``clamp = -4095``)         clamps, with limits at the clamped value
                                           so that the clamp decides the result
``apb_pwdata[2]`` stuck at 1 in the        STATUS written with bit 2 clear while the    caught
write-1-to-clear of ``core_reset_seen``    flag is set; the flag must stay
Lane slice staging without its valid       A slice staged, the core reset, then a       caught
                                           coefficient commit read back from all
                                           four lanes
Upper counter half, bit 7 stuck at 1       None in the bench: it acts only after        survives
                                           2^32 results of one class. The counter
                                           unit test forces the carry.
=========================================  ==========================================  ===========

After the change 49 of 52 drawn mutants were caught, one was proved
equivalent and one was set aside by the command's rule for a RAM's idle
pins. The check took 383 s on six cores. The lane staging case rests on the
lane's load registers keeping their values through a core reset, which they
do because they have no reset.
