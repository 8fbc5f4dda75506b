# The lookup pipeline's idle flag taken one cycle late, as the plain registered check would be
s/(lookup_idle | (lookup_quiet == 4'(LOOKUP_DRAIN - 1)))/lookup_idle/
