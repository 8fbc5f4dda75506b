# resp_hit[3] moved along the north edge to x = 60 um, its layer and edge kept
/^  PIN resp_hit\[3\]$/,/^  END resp_hit\[3\]$/s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  60 \1 60.024 \2 ;/
