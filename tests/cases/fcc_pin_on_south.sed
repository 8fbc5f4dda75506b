# lk_resp_retry[7] taken from the north edge to the south edge, its x and layer kept
/^  PIN lk_resp_retry\[7\]$/,/^  END lk_resp_retry\[7\]$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 0 \2 0.084 ;/
