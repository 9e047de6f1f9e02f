# Loads that move to another function: the revision net whose function the
# start netlist carries (a leading ! takes its inverse), the revision net that
# takes its loads, and a load prefix where only some loads move
u_sched/found_1 u_sched/class_1_chosen
!u_sched/found_1 u_sched/class_1_withheld
u_sched/proceed u_sched/search_1_enable u_sched/u_search_1/
