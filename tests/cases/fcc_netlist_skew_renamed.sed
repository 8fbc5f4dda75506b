# One bit of the tile controller's fill_skew under another register name, as another synthesis run might name it
s/\\fill_skew\[9\]\$_DFFE_PP_ /\\fill_skew_msb$_DFFE_PP_ /
