# Loads of start nets that move to a revision net (start net, revision net, load prefix)
u_sched/found_1 u_sched/class_1_chosen
u_sched/proceed u_sched/search_1_enable u_sched/u_search_1/
