# Slow model with the setup margin of reg_wdata[0] for rising data set to zero
/pin("reg_wdata\[0\]")/,/^    }$/{
/timing_type : setup_rising;/,/fall_constraint/s/values("[^"]*")/values("0.00000")/
}
