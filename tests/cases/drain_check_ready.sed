# The lookup pipeline's idle flag with no look at the ready's next value, as a ready rising at the start edge would pass
s/assign lookup_idle_next = ~lk_ready & ~(reset_done & ~mbist_running & read_valid & ~released) \&/assign lookup_idle_next = ~lk_ready \&/
