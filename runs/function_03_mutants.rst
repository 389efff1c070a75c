.. ==========================================================================
.. function_03_mutants.rst: surviving mutants and the tests that catch them
.. ==========================================================================

==============================================
F3: surviving mutants and their tests
==============================================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, at a fixed seed, and runs the bench against each. T8 left
five of 50 alive at the top, within the bars. Once the dispatcher and the
reset synchronizer's new cells were drawn too (F1, T9), two more survived.
Each survivor was studied for what it changes and given a bench section
that sees it, or a reason why no test at the top's ports can.

==========================================================  =====================================================
Mutant                                                      Outcome
==========================================================  =====================================================
lane control, ``wait_len_a`` bit 0 stuck at 1 on a store    caught by "waiting tasks", a waiting merge with 512
                                                            IDs in list a
crossbar, slot 2 arbiter's ``!found`` stuck at 0            caught by "slot sharing": the first of three equal
                                                            tasks must end within 192 cycles of the last (112
                                                            without the fault, 301 or 512 with it)
packet decoder, ``read_take`` set during an abort           caught by a fabric reset while a fill header waits
                                                            for its slot
packet decoder, ``decoded_fill`` stuck at 1                 caught by "long packets that wait", a flush and a
                                                            range base write that must first wait
dispatcher, lane 3 never released                           caught by "lanes side by side", within 640 cycles
                                                            (536 without the fault, 800 with it)
reset synchronizer, bypass cell's B1 stuck at 1             caught by the test-mode reset section of the core
                                                            reset run
lane control, ``wait_base`` loaded every cycle              not visible at the top's ports: the stage register in
                                                            front of the lane holds ``task_base`` while a task
                                                            waits. The lane's own bench catches it in 5 of its 7
                                                            runs with the change applied to all four lanes.
==========================================================  =====================================================

The mutant checks of the whole runs L10 and T12, on commit e517a3f, gave
the figures below. At the top one mutant was set aside by the command's
rule (a clock gate's SE pin, which changes only scan mode) and one proved
equivalent, and in the lane three proved equivalent.

========================  ============  ============
Mutants caught            Top           Lane
========================  ============  ============
all modules               30 of 30      30 of 30
control logic             19 of 20      20 of 20
========================  ============  ============

Coverage of the top bench is 99.8% of lines and 99.75% of branches.
