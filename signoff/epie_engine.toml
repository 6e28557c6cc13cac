include = "signoff/epie_engine.limits.toml"
name = "epie_engine-$outline"
design = "designs/epie_engine.json"

# Bumps 50 um apart on each rail, each on 16 um of its M9 strap. Written by
# scripts/bump_sources.py --width 1506.384 --height 236.0 (base outline).
power.sources.VDD = [["M9", 10.800, 3.000], ["M9", 10.800, 7.000], ["M9", 10.800, 11.000], ["M9", 10.800, 15.000], ["M9", 10.800, 49.000], ["M9", 10.800, 53.000], ["M9", 10.800, 57.000], ["M9", 10.800, 61.000], ["M9", 10.800, 65.000], ["M9", 10.800, 99.000], ["M9", 10.800, 103.000], ["M9", 10.800, 107.000], ["M9", 10.800, 111.000], ["M9", 10.800, 115.000], ["M9", 10.800, 149.000], ["M9", 10.800, 153.000], ["M9", 10.800, 157.000], ["M9", 10.800, 161.000], ["M9", 10.800, 165.000], ["M9", 10.800, 199.000], ["M9", 10.800, 203.000], ["M9", 10.800, 207.000], ["M9", 10.800, 211.000], ["M9", 10.800, 215.000], ["M9", 60.800, 3.000], ["M9", 60.800, 7.000], ["M9", 60.800, 11.000], ["M9", 60.800, 15.000], ["M9", 60.800, 49.000], ["M9", 60.800, 53.000], ["M9", 60.800, 57.000], ["M9", 60.800, 61.000], ["M9", 60.800, 65.000], ["M9", 60.800, 99.000], ["M9", 60.800, 103.000], ["M9", 60.800, 107.000], ["M9", 60.800, 111.000], ["M9", 60.800, 115.000], ["M9", 60.800, 149.000], ["M9", 60.800, 153.000], ["M9", 60.800, 157.000], ["M9", 60.800, 161.000], ["M9", 60.800, 165.000], ["M9", 60.800, 199.000], ["M9", 60.800, 203.000], ["M9", 60.800, 207.000], ["M9", 60.800, 211.000], ["M9", 60.800, 215.000], ["M9", 110.800, 3.000], ["M9", 110.800, 7.000], ["M9", 110.800, 11.000], ["M9", 110.800, 15.000], ["M9", 110.800, 49.000], ["M9", 110.800, 53.000], ["M9", 110.800, 57.000], ["M9", 110.800, 61.000], ["M9", 110.800, 65.000], ["M9", 110.800, 99.000], ["M9", 110.800, 103.000], ["M9", 110.800, 107.000], ["M9", 110.800, 111.000], ["M9", 110.800, 115.000], ["M9", 110.800, 149.000], ["M9", 110.800, 153.000], ["M9", 110.800, 157.000], ["M9", 110.800, 161.000], ["M9", 110.800, 165.000], ["M9", 110.800, 199.000], ["M9", 110.800, 203.000], ["M9", 110.800, 207.000], ["M9", 110.800, 211.000], ["M9", 110.800, 215.000], ["M9", 160.800, 3.000], ["M9", 160.800, 7.000], ["M9", 160.800, 11.000], ["M9", 160.800, 15.000], ["M9", 160.800, 49.000], ["M9", 160.800, 53.000], ["M9", 160.800, 57.000], ["M9", 160.800, 61.000], ["M9", 160.800, 65.000], ["M9", 160.800, 99.000], ["M9", 160.800, 103.000], ["M9", 160.800, 107.000], ["M9", 160.800, 111.000], ["M9", 160.800, 115.000], ["M9", 160.800, 149.000], ["M9", 160.800, 153.000], ["M9", 160.800, 157.000], ["M9", 160.800, 161.000], ["M9", 160.800, 165.000], ["M9", 160.800, 199.000], ["M9", 160.800, 203.000], ["M9", 160.800, 207.000], ["M9", 160.800, 211.000], ["M9", 160.800, 215.000], ["M9", 210.800, 3.000], ["M9", 210.800, 7.000], ["M9", 210.800, 11.000], ["M9", 210.800, 15.000], ["M9", 210.800, 49.000], ["M9", 210.800, 53.000], ["M9", 210.800, 57.000], ["M9", 210.800, 61.000], ["M9", 210.800, 65.000], ["M9", 210.800, 99.000], ["M9", 210.800, 103.000], ["M9", 210.800, 107.000], ["M9", 210.800, 111.000], ["M9", 210.800, 115.000], ["M9", 210.800, 149.000], ["M9", 210.800, 153.000], ["M9", 210.800, 157.000], ["M9", 210.800, 161.000], ["M9", 210.800, 165.000], ["M9", 210.800, 199.000], ["M9", 210.800, 203.000], ["M9", 210.800, 207.000], ["M9", 210.800, 211.000], ["M9", 210.800, 215.000], ["M9", 260.800, 3.000], ["M9", 260.800, 7.000], ["M9", 260.800, 11.000], ["M9", 260.800, 15.000], ["M9", 260.800, 49.000], ["M9", 260.800, 53.000], ["M9", 260.800, 57.000], ["M9", 260.800, 61.000], ["M9", 260.800, 65.000], ["M9", 260.800, 99.000], ["M9", 260.800, 103.000], ["M9", 260.800, 107.000], ["M9", 260.800, 111.000], ["M9", 260.800, 115.000], ["M9", 260.800, 149.000], ["M9", 260.800, 153.000], ["M9", 260.800, 157.000], ["M9", 260.800, 161.000], ["M9", 260.800, 165.000], ["M9", 260.800, 199.000], ["M9", 260.800, 203.000], ["M9", 260.800, 207.000], ["M9", 260.800, 211.000], ["M9", 260.800, 215.000], ["M9", 310.800, 3.000], ["M9", 310.800, 7.000], ["M9", 310.800, 11.000], ["M9", 310.800, 15.000], ["M9", 310.800, 49.000], ["M9", 310.800, 53.000], ["M9", 310.800, 57.000], ["M9", 310.800, 61.000], ["M9", 310.800, 65.000], ["M9", 310.800, 99.000], ["M9", 310.800, 103.000], ["M9", 310.800, 107.000], ["M9", 310.800, 111.000], ["M9", 310.800, 115.000], ["M9", 310.800, 149.000], ["M9", 310.800, 153.000], ["M9", 310.800, 157.000], ["M9", 310.800, 161.000], ["M9", 310.800, 165.000], ["M9", 310.800, 199.000], ["M9", 310.800, 203.000], ["M9", 310.800, 207.000], ["M9", 310.800, 211.000], ["M9", 310.800, 215.000], ["M9", 360.800, 3.000], ["M9", 360.800, 7.000], ["M9", 360.800, 11.000], ["M9", 360.800, 15.000], ["M9", 360.800, 49.000], ["M9", 360.800, 53.000], ["M9", 360.800, 57.000], ["M9", 360.800, 61.000], ["M9", 360.800, 65.000], ["M9", 360.800, 99.000], ["M9", 360.800, 103.000], ["M9", 360.800, 107.000], ["M9", 360.800, 111.000], ["M9", 360.800, 115.000], ["M9", 360.800, 149.000], ["M9", 360.800, 153.000], ["M9", 360.800, 157.000], ["M9", 360.800, 161.000], ["M9", 360.800, 165.000], ["M9", 360.800, 199.000], ["M9", 360.800, 203.000], ["M9", 360.800, 207.000], ["M9", 360.800, 211.000], ["M9", 360.800, 215.000], ["M9", 410.800, 3.000], ["M9", 410.800, 7.000], ["M9", 410.800, 11.000], ["M9", 410.800, 15.000], ["M9", 410.800, 49.000], ["M9", 410.800, 53.000], ["M9", 410.800, 57.000], ["M9", 410.800, 61.000], ["M9", 410.800, 65.000], ["M9", 410.800, 99.000], ["M9", 410.800, 103.000], ["M9", 410.800, 107.000], ["M9", 410.800, 111.000], ["M9", 410.800, 115.000], ["M9", 410.800, 149.000], ["M9", 410.800, 153.000], ["M9", 410.800, 157.000], ["M9", 410.800, 161.000], ["M9", 410.800, 165.000], ["M9", 410.800, 199.000], ["M9", 410.800, 203.000], ["M9", 410.800, 207.000], ["M9", 410.800, 211.000], ["M9", 410.800, 215.000], ["M9", 460.800, 3.000], ["M9", 460.800, 7.000], ["M9", 460.800, 11.000], ["M9", 460.800, 15.000], ["M9", 460.800, 49.000], ["M9", 460.800, 53.000], ["M9", 460.800, 57.000], ["M9", 460.800, 61.000], ["M9", 460.800, 65.000], ["M9", 460.800, 99.000], ["M9", 460.800, 103.000], ["M9", 460.800, 107.000], ["M9", 460.800, 111.000], ["M9", 460.800, 115.000], ["M9", 460.800, 149.000], ["M9", 460.800, 153.000], ["M9", 460.800, 157.000], ["M9", 460.800, 161.000], ["M9", 460.800, 165.000], ["M9", 460.800, 199.000], ["M9", 460.800, 203.000], ["M9", 460.800, 207.000], ["M9", 460.800, 211.000], ["M9", 460.800, 215.000], ["M9", 510.800, 3.000], ["M9", 510.800, 7.000], ["M9", 510.800, 11.000], ["M9", 510.800, 15.000], ["M9", 510.800, 49.000], ["M9", 510.800, 53.000], ["M9", 510.800, 57.000], ["M9", 510.800, 61.000], ["M9", 510.800, 65.000], ["M9", 510.800, 99.000], ["M9", 510.800, 103.000], ["M9", 510.800, 107.000], ["M9", 510.800, 111.000], ["M9", 510.800, 115.000], ["M9", 510.800, 149.000], ["M9", 510.800, 153.000], ["M9", 510.800, 157.000], ["M9", 510.800, 161.000], ["M9", 510.800, 165.000], ["M9", 510.800, 199.000], ["M9", 510.800, 203.000], ["M9", 510.800, 207.000], ["M9", 510.800, 211.000], ["M9", 510.800, 215.000], ["M9", 560.800, 3.000], ["M9", 560.800, 7.000], ["M9", 560.800, 11.000], ["M9", 560.800, 15.000], ["M9", 560.800, 49.000], ["M9", 560.800, 53.000], ["M9", 560.800, 57.000], ["M9", 560.800, 61.000], ["M9", 560.800, 65.000], ["M9", 560.800, 99.000], ["M9", 560.800, 103.000], ["M9", 560.800, 107.000], ["M9", 560.800, 111.000], ["M9", 560.800, 115.000], ["M9", 560.800, 149.000], ["M9", 560.800, 153.000], ["M9", 560.800, 157.000], ["M9", 560.800, 161.000], ["M9", 560.800, 165.000], ["M9", 560.800, 199.000], ["M9", 560.800, 203.000], ["M9", 560.800, 207.000], ["M9", 560.800, 211.000], ["M9", 560.800, 215.000], ["M9", 610.800, 3.000], ["M9", 610.800, 7.000], ["M9", 610.800, 11.000], ["M9", 610.800, 15.000], ["M9", 610.800, 49.000], ["M9", 610.800, 53.000], ["M9", 610.800, 57.000], ["M9", 610.800, 61.000], ["M9", 610.800, 65.000], ["M9", 610.800, 99.000], ["M9", 610.800, 103.000], ["M9", 610.800, 107.000], ["M9", 610.800, 111.000], ["M9", 610.800, 115.000], ["M9", 610.800, 149.000], ["M9", 610.800, 153.000], ["M9", 610.800, 157.000], ["M9", 610.800, 161.000], ["M9", 610.800, 165.000], ["M9", 610.800, 199.000], ["M9", 610.800, 203.000], ["M9", 610.800, 207.000], ["M9", 610.800, 211.000], ["M9", 610.800, 215.000], ["M9", 660.800, 3.000], ["M9", 660.800, 7.000], ["M9", 660.800, 11.000], ["M9", 660.800, 15.000], ["M9", 660.800, 49.000], ["M9", 660.800, 53.000], ["M9", 660.800, 57.000], ["M9", 660.800, 61.000], ["M9", 660.800, 65.000], ["M9", 660.800, 99.000], ["M9", 660.800, 103.000], ["M9", 660.800, 107.000], ["M9", 660.800, 111.000], ["M9", 660.800, 115.000], ["M9", 660.800, 149.000], ["M9", 660.800, 153.000], ["M9", 660.800, 157.000], ["M9", 660.800, 161.000], ["M9", 660.800, 165.000], ["M9", 660.800, 199.000], ["M9", 660.800, 203.000], ["M9", 660.800, 207.000], ["M9", 660.800, 211.000], ["M9", 660.800, 215.000], ["M9", 710.800, 3.000], ["M9", 710.800, 7.000], ["M9", 710.800, 11.000], ["M9", 710.800, 15.000], ["M9", 710.800, 49.000], ["M9", 710.800, 53.000], ["M9", 710.800, 57.000], ["M9", 710.800, 61.000], ["M9", 710.800, 65.000], ["M9", 710.800, 99.000], ["M9", 710.800, 103.000], ["M9", 710.800, 107.000], ["M9", 710.800, 111.000], ["M9", 710.800, 115.000], ["M9", 710.800, 149.000], ["M9", 710.800, 153.000], ["M9", 710.800, 157.000], ["M9", 710.800, 161.000], ["M9", 710.800, 165.000], ["M9", 710.800, 199.000], ["M9", 710.800, 203.000], ["M9", 710.800, 207.000], ["M9", 710.800, 211.000], ["M9", 710.800, 215.000], ["M9", 760.800, 3.000], ["M9", 760.800, 7.000], ["M9", 760.800, 11.000], ["M9", 760.800, 15.000], ["M9", 760.800, 49.000], ["M9", 760.800, 53.000], ["M9", 760.800, 57.000], ["M9", 760.800, 61.000], ["M9", 760.800, 65.000], ["M9", 760.800, 99.000], ["M9", 760.800, 103.000], ["M9", 760.800, 107.000], ["M9", 760.800, 111.000], ["M9", 760.800, 115.000], ["M9", 760.800, 149.000], ["M9", 760.800, 153.000], ["M9", 760.800, 157.000], ["M9", 760.800, 161.000], ["M9", 760.800, 165.000], ["M9", 760.800, 199.000], ["M9", 760.800, 203.000], ["M9", 760.800, 207.000], ["M9", 760.800, 211.000], ["M9", 760.800, 215.000], ["M9", 810.800, 3.000], ["M9", 810.800, 7.000], ["M9", 810.800, 11.000], ["M9", 810.800, 15.000], ["M9", 810.800, 49.000], ["M9", 810.800, 53.000], ["M9", 810.800, 57.000], ["M9", 810.800, 61.000], ["M9", 810.800, 65.000], ["M9", 810.800, 99.000], ["M9", 810.800, 103.000], ["M9", 810.800, 107.000], ["M9", 810.800, 111.000], ["M9", 810.800, 115.000], ["M9", 810.800, 149.000], ["M9", 810.800, 153.000], ["M9", 810.800, 157.000], ["M9", 810.800, 161.000], ["M9", 810.800, 165.000], ["M9", 810.800, 199.000], ["M9", 810.800, 203.000], ["M9", 810.800, 207.000], ["M9", 810.800, 211.000], ["M9", 810.800, 215.000], ["M9", 860.800, 3.000], ["M9", 860.800, 7.000], ["M9", 860.800, 11.000], ["M9", 860.800, 15.000], ["M9", 860.800, 49.000], ["M9", 860.800, 53.000], ["M9", 860.800, 57.000], ["M9", 860.800, 61.000], ["M9", 860.800, 65.000], ["M9", 860.800, 99.000], ["M9", 860.800, 103.000], ["M9", 860.800, 107.000], ["M9", 860.800, 111.000], ["M9", 860.800, 115.000], ["M9", 860.800, 149.000], ["M9", 860.800, 153.000], ["M9", 860.800, 157.000], ["M9", 860.800, 161.000], ["M9", 860.800, 165.000], ["M9", 860.800, 199.000], ["M9", 860.800, 203.000], ["M9", 860.800, 207.000], ["M9", 860.800, 211.000], ["M9", 860.800, 215.000], ["M9", 910.800, 3.000], ["M9", 910.800, 7.000], ["M9", 910.800, 11.000], ["M9", 910.800, 15.000], ["M9", 910.800, 49.000], ["M9", 910.800, 53.000], ["M9", 910.800, 57.000], ["M9", 910.800, 61.000], ["M9", 910.800, 65.000], ["M9", 910.800, 99.000], ["M9", 910.800, 103.000], ["M9", 910.800, 107.000], ["M9", 910.800, 111.000], ["M9", 910.800, 115.000], ["M9", 910.800, 149.000], ["M9", 910.800, 153.000], ["M9", 910.800, 157.000], ["M9", 910.800, 161.000], ["M9", 910.800, 165.000], ["M9", 910.800, 199.000], ["M9", 910.800, 203.000], ["M9", 910.800, 207.000], ["M9", 910.800, 211.000], ["M9", 910.800, 215.000], ["M9", 960.800, 3.000], ["M9", 960.800, 7.000], ["M9", 960.800, 11.000], ["M9", 960.800, 15.000], ["M9", 960.800, 49.000], ["M9", 960.800, 53.000], ["M9", 960.800, 57.000], ["M9", 960.800, 61.000], ["M9", 960.800, 65.000], ["M9", 960.800, 99.000], ["M9", 960.800, 103.000], ["M9", 960.800, 107.000], ["M9", 960.800, 111.000], ["M9", 960.800, 115.000], ["M9", 960.800, 149.000], ["M9", 960.800, 153.000], ["M9", 960.800, 157.000], ["M9", 960.800, 161.000], ["M9", 960.800, 165.000], ["M9", 960.800, 199.000], ["M9", 960.800, 203.000], ["M9", 960.800, 207.000], ["M9", 960.800, 211.000], ["M9", 960.800, 215.000], ["M9", 1010.800, 3.000], ["M9", 1010.800, 7.000], ["M9", 1010.800, 11.000], ["M9", 1010.800, 15.000], ["M9", 1010.800, 49.000], ["M9", 1010.800, 53.000], ["M9", 1010.800, 57.000], ["M9", 1010.800, 61.000], ["M9", 1010.800, 65.000], ["M9", 1010.800, 99.000], ["M9", 1010.800, 103.000], ["M9", 1010.800, 107.000], ["M9", 1010.800, 111.000], ["M9", 1010.800, 115.000], ["M9", 1010.800, 149.000], ["M9", 1010.800, 153.000], ["M9", 1010.800, 157.000], ["M9", 1010.800, 161.000], ["M9", 1010.800, 165.000], ["M9", 1010.800, 199.000], ["M9", 1010.800, 203.000], ["M9", 1010.800, 207.000], ["M9", 1010.800, 211.000], ["M9", 1010.800, 215.000], ["M9", 1060.800, 3.000], ["M9", 1060.800, 7.000], ["M9", 1060.800, 11.000], ["M9", 1060.800, 15.000], ["M9", 1060.800, 49.000], ["M9", 1060.800, 53.000], ["M9", 1060.800, 57.000], ["M9", 1060.800, 61.000], ["M9", 1060.800, 65.000], ["M9", 1060.800, 99.000], ["M9", 1060.800, 103.000], ["M9", 1060.800, 107.000], ["M9", 1060.800, 111.000], ["M9", 1060.800, 115.000], ["M9", 1060.800, 149.000], ["M9", 1060.800, 153.000], ["M9", 1060.800, 157.000], ["M9", 1060.800, 161.000], ["M9", 1060.800, 165.000], ["M9", 1060.800, 199.000], ["M9", 1060.800, 203.000], ["M9", 1060.800, 207.000], ["M9", 1060.800, 211.000], ["M9", 1060.800, 215.000], ["M9", 1110.800, 3.000], ["M9", 1110.800, 7.000], ["M9", 1110.800, 11.000], ["M9", 1110.800, 15.000], ["M9", 1110.800, 49.000], ["M9", 1110.800, 53.000], ["M9", 1110.800, 57.000], ["M9", 1110.800, 61.000], ["M9", 1110.800, 65.000], ["M9", 1110.800, 99.000], ["M9", 1110.800, 103.000], ["M9", 1110.800, 107.000], ["M9", 1110.800, 111.000], ["M9", 1110.800, 115.000], ["M9", 1110.800, 149.000], ["M9", 1110.800, 153.000], ["M9", 1110.800, 157.000], ["M9", 1110.800, 161.000], ["M9", 1110.800, 165.000], ["M9", 1110.800, 199.000], ["M9", 1110.800, 203.000], ["M9", 1110.800, 207.000], ["M9", 1110.800, 211.000], ["M9", 1110.800, 215.000], ["M9", 1160.800, 3.000], ["M9", 1160.800, 7.000], ["M9", 1160.800, 11.000], ["M9", 1160.800, 15.000], ["M9", 1160.800, 49.000], ["M9", 1160.800, 53.000], ["M9", 1160.800, 57.000], ["M9", 1160.800, 61.000], ["M9", 1160.800, 65.000], ["M9", 1160.800, 99.000], ["M9", 1160.800, 103.000], ["M9", 1160.800, 107.000], ["M9", 1160.800, 111.000], ["M9", 1160.800, 115.000], ["M9", 1160.800, 149.000], ["M9", 1160.800, 153.000], ["M9", 1160.800, 157.000], ["M9", 1160.800, 161.000], ["M9", 1160.800, 165.000], ["M9", 1160.800, 199.000], ["M9", 1160.800, 203.000], ["M9", 1160.800, 207.000], ["M9", 1160.800, 211.000], ["M9", 1160.800, 215.000], ["M9", 1210.800, 3.000], ["M9", 1210.800, 7.000], ["M9", 1210.800, 11.000], ["M9", 1210.800, 15.000], ["M9", 1210.800, 49.000], ["M9", 1210.800, 53.000], ["M9", 1210.800, 57.000], ["M9", 1210.800, 61.000], ["M9", 1210.800, 65.000], ["M9", 1210.800, 99.000], ["M9", 1210.800, 103.000], ["M9", 1210.800, 107.000], ["M9", 1210.800, 111.000], ["M9", 1210.800, 115.000], ["M9", 1210.800, 149.000], ["M9", 1210.800, 153.000], ["M9", 1210.800, 157.000], ["M9", 1210.800, 161.000], ["M9", 1210.800, 165.000], ["M9", 1210.800, 199.000], ["M9", 1210.800, 203.000], ["M9", 1210.800, 207.000], ["M9", 1210.800, 211.000], ["M9", 1210.800, 215.000], ["M9", 1260.800, 3.000], ["M9", 1260.800, 7.000], ["M9", 1260.800, 11.000], ["M9", 1260.800, 15.000], ["M9", 1260.800, 49.000], ["M9", 1260.800, 53.000], ["M9", 1260.800, 57.000], ["M9", 1260.800, 61.000], ["M9", 1260.800, 65.000], ["M9", 1260.800, 99.000], ["M9", 1260.800, 103.000], ["M9", 1260.800, 107.000], ["M9", 1260.800, 111.000], ["M9", 1260.800, 115.000], ["M9", 1260.800, 149.000], ["M9", 1260.800, 153.000], ["M9", 1260.800, 157.000], ["M9", 1260.800, 161.000], ["M9", 1260.800, 165.000], ["M9", 1260.800, 199.000], ["M9", 1260.800, 203.000], ["M9", 1260.800, 207.000], ["M9", 1260.800, 211.000], ["M9", 1260.800, 215.000], ["M9", 1310.800, 3.000], ["M9", 1310.800, 7.000], ["M9", 1310.800, 11.000], ["M9", 1310.800, 15.000], ["M9", 1310.800, 49.000], ["M9", 1310.800, 53.000], ["M9", 1310.800, 57.000], ["M9", 1310.800, 61.000], ["M9", 1310.800, 65.000], ["M9", 1310.800, 99.000], ["M9", 1310.800, 103.000], ["M9", 1310.800, 107.000], ["M9", 1310.800, 111.000], ["M9", 1310.800, 115.000], ["M9", 1310.800, 149.000], ["M9", 1310.800, 153.000], ["M9", 1310.800, 157.000], ["M9", 1310.800, 161.000], ["M9", 1310.800, 165.000], ["M9", 1310.800, 199.000], ["M9", 1310.800, 203.000], ["M9", 1310.800, 207.000], ["M9", 1310.800, 211.000], ["M9", 1310.800, 215.000], ["M9", 1360.800, 3.000], ["M9", 1360.800, 7.000], ["M9", 1360.800, 11.000], ["M9", 1360.800, 15.000], ["M9", 1360.800, 49.000], ["M9", 1360.800, 53.000], ["M9", 1360.800, 57.000], ["M9", 1360.800, 61.000], ["M9", 1360.800, 65.000], ["M9", 1360.800, 99.000], ["M9", 1360.800, 103.000], ["M9", 1360.800, 107.000], ["M9", 1360.800, 111.000], ["M9", 1360.800, 115.000], ["M9", 1360.800, 149.000], ["M9", 1360.800, 153.000], ["M9", 1360.800, 157.000], ["M9", 1360.800, 161.000], ["M9", 1360.800, 165.000], ["M9", 1360.800, 199.000], ["M9", 1360.800, 203.000], ["M9", 1360.800, 207.000], ["M9", 1360.800, 211.000], ["M9", 1360.800, 215.000], ["M9", 1410.800, 3.000], ["M9", 1410.800, 7.000], ["M9", 1410.800, 11.000], ["M9", 1410.800, 15.000], ["M9", 1410.800, 49.000], ["M9", 1410.800, 53.000], ["M9", 1410.800, 57.000], ["M9", 1410.800, 61.000], ["M9", 1410.800, 65.000], ["M9", 1410.800, 99.000], ["M9", 1410.800, 103.000], ["M9", 1410.800, 107.000], ["M9", 1410.800, 111.000], ["M9", 1410.800, 115.000], ["M9", 1410.800, 149.000], ["M9", 1410.800, 153.000], ["M9", 1410.800, 157.000], ["M9", 1410.800, 161.000], ["M9", 1410.800, 165.000], ["M9", 1410.800, 199.000], ["M9", 1410.800, 203.000], ["M9", 1410.800, 207.000], ["M9", 1410.800, 211.000], ["M9", 1410.800, 215.000], ["M9", 1460.800, 3.000], ["M9", 1460.800, 7.000], ["M9", 1460.800, 11.000], ["M9", 1460.800, 15.000], ["M9", 1460.800, 49.000], ["M9", 1460.800, 53.000], ["M9", 1460.800, 57.000], ["M9", 1460.800, 61.000], ["M9", 1460.800, 65.000], ["M9", 1460.800, 99.000], ["M9", 1460.800, 103.000], ["M9", 1460.800, 107.000], ["M9", 1460.800, 111.000], ["M9", 1460.800, 115.000], ["M9", 1460.800, 149.000], ["M9", 1460.800, 153.000], ["M9", 1460.800, 157.000], ["M9", 1460.800, 161.000], ["M9", 1460.800, 165.000], ["M9", 1460.800, 199.000], ["M9", 1460.800, 203.000], ["M9", 1460.800, 207.000], ["M9", 1460.800, 211.000], ["M9", 1460.800, 215.000]]
power.sources.VSS = [["M9", 13.400, 3.000], ["M9", 13.400, 7.000], ["M9", 13.400, 11.000], ["M9", 13.400, 15.000], ["M9", 13.400, 49.000], ["M9", 13.400, 53.000], ["M9", 13.400, 57.000], ["M9", 13.400, 61.000], ["M9", 13.400, 65.000], ["M9", 13.400, 99.000], ["M9", 13.400, 103.000], ["M9", 13.400, 107.000], ["M9", 13.400, 111.000], ["M9", 13.400, 115.000], ["M9", 13.400, 149.000], ["M9", 13.400, 153.000], ["M9", 13.400, 157.000], ["M9", 13.400, 161.000], ["M9", 13.400, 165.000], ["M9", 13.400, 199.000], ["M9", 13.400, 203.000], ["M9", 13.400, 207.000], ["M9", 13.400, 211.000], ["M9", 13.400, 215.000], ["M9", 63.400, 3.000], ["M9", 63.400, 7.000], ["M9", 63.400, 11.000], ["M9", 63.400, 15.000], ["M9", 63.400, 49.000], ["M9", 63.400, 53.000], ["M9", 63.400, 57.000], ["M9", 63.400, 61.000], ["M9", 63.400, 65.000], ["M9", 63.400, 99.000], ["M9", 63.400, 103.000], ["M9", 63.400, 107.000], ["M9", 63.400, 111.000], ["M9", 63.400, 115.000], ["M9", 63.400, 149.000], ["M9", 63.400, 153.000], ["M9", 63.400, 157.000], ["M9", 63.400, 161.000], ["M9", 63.400, 165.000], ["M9", 63.400, 199.000], ["M9", 63.400, 203.000], ["M9", 63.400, 207.000], ["M9", 63.400, 211.000], ["M9", 63.400, 215.000], ["M9", 113.400, 3.000], ["M9", 113.400, 7.000], ["M9", 113.400, 11.000], ["M9", 113.400, 15.000], ["M9", 113.400, 49.000], ["M9", 113.400, 53.000], ["M9", 113.400, 57.000], ["M9", 113.400, 61.000], ["M9", 113.400, 65.000], ["M9", 113.400, 99.000], ["M9", 113.400, 103.000], ["M9", 113.400, 107.000], ["M9", 113.400, 111.000], ["M9", 113.400, 115.000], ["M9", 113.400, 149.000], ["M9", 113.400, 153.000], ["M9", 113.400, 157.000], ["M9", 113.400, 161.000], ["M9", 113.400, 165.000], ["M9", 113.400, 199.000], ["M9", 113.400, 203.000], ["M9", 113.400, 207.000], ["M9", 113.400, 211.000], ["M9", 113.400, 215.000], ["M9", 163.400, 3.000], ["M9", 163.400, 7.000], ["M9", 163.400, 11.000], ["M9", 163.400, 15.000], ["M9", 163.400, 49.000], ["M9", 163.400, 53.000], ["M9", 163.400, 57.000], ["M9", 163.400, 61.000], ["M9", 163.400, 65.000], ["M9", 163.400, 99.000], ["M9", 163.400, 103.000], ["M9", 163.400, 107.000], ["M9", 163.400, 111.000], ["M9", 163.400, 115.000], ["M9", 163.400, 149.000], ["M9", 163.400, 153.000], ["M9", 163.400, 157.000], ["M9", 163.400, 161.000], ["M9", 163.400, 165.000], ["M9", 163.400, 199.000], ["M9", 163.400, 203.000], ["M9", 163.400, 207.000], ["M9", 163.400, 211.000], ["M9", 163.400, 215.000], ["M9", 213.400, 3.000], ["M9", 213.400, 7.000], ["M9", 213.400, 11.000], ["M9", 213.400, 15.000], ["M9", 213.400, 49.000], ["M9", 213.400, 53.000], ["M9", 213.400, 57.000], ["M9", 213.400, 61.000], ["M9", 213.400, 65.000], ["M9", 213.400, 99.000], ["M9", 213.400, 103.000], ["M9", 213.400, 107.000], ["M9", 213.400, 111.000], ["M9", 213.400, 115.000], ["M9", 213.400, 149.000], ["M9", 213.400, 153.000], ["M9", 213.400, 157.000], ["M9", 213.400, 161.000], ["M9", 213.400, 165.000], ["M9", 213.400, 199.000], ["M9", 213.400, 203.000], ["M9", 213.400, 207.000], ["M9", 213.400, 211.000], ["M9", 213.400, 215.000], ["M9", 263.400, 3.000], ["M9", 263.400, 7.000], ["M9", 263.400, 11.000], ["M9", 263.400, 15.000], ["M9", 263.400, 49.000], ["M9", 263.400, 53.000], ["M9", 263.400, 57.000], ["M9", 263.400, 61.000], ["M9", 263.400, 65.000], ["M9", 263.400, 99.000], ["M9", 263.400, 103.000], ["M9", 263.400, 107.000], ["M9", 263.400, 111.000], ["M9", 263.400, 115.000], ["M9", 263.400, 149.000], ["M9", 263.400, 153.000], ["M9", 263.400, 157.000], ["M9", 263.400, 161.000], ["M9", 263.400, 165.000], ["M9", 263.400, 199.000], ["M9", 263.400, 203.000], ["M9", 263.400, 207.000], ["M9", 263.400, 211.000], ["M9", 263.400, 215.000], ["M9", 313.400, 3.000], ["M9", 313.400, 7.000], ["M9", 313.400, 11.000], ["M9", 313.400, 15.000], ["M9", 313.400, 49.000], ["M9", 313.400, 53.000], ["M9", 313.400, 57.000], ["M9", 313.400, 61.000], ["M9", 313.400, 65.000], ["M9", 313.400, 99.000], ["M9", 313.400, 103.000], ["M9", 313.400, 107.000], ["M9", 313.400, 111.000], ["M9", 313.400, 115.000], ["M9", 313.400, 149.000], ["M9", 313.400, 153.000], ["M9", 313.400, 157.000], ["M9", 313.400, 161.000], ["M9", 313.400, 165.000], ["M9", 313.400, 199.000], ["M9", 313.400, 203.000], ["M9", 313.400, 207.000], ["M9", 313.400, 211.000], ["M9", 313.400, 215.000], ["M9", 363.400, 3.000], ["M9", 363.400, 7.000], ["M9", 363.400, 11.000], ["M9", 363.400, 15.000], ["M9", 363.400, 49.000], ["M9", 363.400, 53.000], ["M9", 363.400, 57.000], ["M9", 363.400, 61.000], ["M9", 363.400, 65.000], ["M9", 363.400, 99.000], ["M9", 363.400, 103.000], ["M9", 363.400, 107.000], ["M9", 363.400, 111.000], ["M9", 363.400, 115.000], ["M9", 363.400, 149.000], ["M9", 363.400, 153.000], ["M9", 363.400, 157.000], ["M9", 363.400, 161.000], ["M9", 363.400, 165.000], ["M9", 363.400, 199.000], ["M9", 363.400, 203.000], ["M9", 363.400, 207.000], ["M9", 363.400, 211.000], ["M9", 363.400, 215.000], ["M9", 413.400, 3.000], ["M9", 413.400, 7.000], ["M9", 413.400, 11.000], ["M9", 413.400, 15.000], ["M9", 413.400, 49.000], ["M9", 413.400, 53.000], ["M9", 413.400, 57.000], ["M9", 413.400, 61.000], ["M9", 413.400, 65.000], ["M9", 413.400, 99.000], ["M9", 413.400, 103.000], ["M9", 413.400, 107.000], ["M9", 413.400, 111.000], ["M9", 413.400, 115.000], ["M9", 413.400, 149.000], ["M9", 413.400, 153.000], ["M9", 413.400, 157.000], ["M9", 413.400, 161.000], ["M9", 413.400, 165.000], ["M9", 413.400, 199.000], ["M9", 413.400, 203.000], ["M9", 413.400, 207.000], ["M9", 413.400, 211.000], ["M9", 413.400, 215.000], ["M9", 463.400, 3.000], ["M9", 463.400, 7.000], ["M9", 463.400, 11.000], ["M9", 463.400, 15.000], ["M9", 463.400, 49.000], ["M9", 463.400, 53.000], ["M9", 463.400, 57.000], ["M9", 463.400, 61.000], ["M9", 463.400, 65.000], ["M9", 463.400, 99.000], ["M9", 463.400, 103.000], ["M9", 463.400, 107.000], ["M9", 463.400, 111.000], ["M9", 463.400, 115.000], ["M9", 463.400, 149.000], ["M9", 463.400, 153.000], ["M9", 463.400, 157.000], ["M9", 463.400, 161.000], ["M9", 463.400, 165.000], ["M9", 463.400, 199.000], ["M9", 463.400, 203.000], ["M9", 463.400, 207.000], ["M9", 463.400, 211.000], ["M9", 463.400, 215.000], ["M9", 513.400, 3.000], ["M9", 513.400, 7.000], ["M9", 513.400, 11.000], ["M9", 513.400, 15.000], ["M9", 513.400, 49.000], ["M9", 513.400, 53.000], ["M9", 513.400, 57.000], ["M9", 513.400, 61.000], ["M9", 513.400, 65.000], ["M9", 513.400, 99.000], ["M9", 513.400, 103.000], ["M9", 513.400, 107.000], ["M9", 513.400, 111.000], ["M9", 513.400, 115.000], ["M9", 513.400, 149.000], ["M9", 513.400, 153.000], ["M9", 513.400, 157.000], ["M9", 513.400, 161.000], ["M9", 513.400, 165.000], ["M9", 513.400, 199.000], ["M9", 513.400, 203.000], ["M9", 513.400, 207.000], ["M9", 513.400, 211.000], ["M9", 513.400, 215.000], ["M9", 563.400, 3.000], ["M9", 563.400, 7.000], ["M9", 563.400, 11.000], ["M9", 563.400, 15.000], ["M9", 563.400, 49.000], ["M9", 563.400, 53.000], ["M9", 563.400, 57.000], ["M9", 563.400, 61.000], ["M9", 563.400, 65.000], ["M9", 563.400, 99.000], ["M9", 563.400, 103.000], ["M9", 563.400, 107.000], ["M9", 563.400, 111.000], ["M9", 563.400, 115.000], ["M9", 563.400, 149.000], ["M9", 563.400, 153.000], ["M9", 563.400, 157.000], ["M9", 563.400, 161.000], ["M9", 563.400, 165.000], ["M9", 563.400, 199.000], ["M9", 563.400, 203.000], ["M9", 563.400, 207.000], ["M9", 563.400, 211.000], ["M9", 563.400, 215.000], ["M9", 613.400, 3.000], ["M9", 613.400, 7.000], ["M9", 613.400, 11.000], ["M9", 613.400, 15.000], ["M9", 613.400, 49.000], ["M9", 613.400, 53.000], ["M9", 613.400, 57.000], ["M9", 613.400, 61.000], ["M9", 613.400, 65.000], ["M9", 613.400, 99.000], ["M9", 613.400, 103.000], ["M9", 613.400, 107.000], ["M9", 613.400, 111.000], ["M9", 613.400, 115.000], ["M9", 613.400, 149.000], ["M9", 613.400, 153.000], ["M9", 613.400, 157.000], ["M9", 613.400, 161.000], ["M9", 613.400, 165.000], ["M9", 613.400, 199.000], ["M9", 613.400, 203.000], ["M9", 613.400, 207.000], ["M9", 613.400, 211.000], ["M9", 613.400, 215.000], ["M9", 663.400, 3.000], ["M9", 663.400, 7.000], ["M9", 663.400, 11.000], ["M9", 663.400, 15.000], ["M9", 663.400, 49.000], ["M9", 663.400, 53.000], ["M9", 663.400, 57.000], ["M9", 663.400, 61.000], ["M9", 663.400, 65.000], ["M9", 663.400, 99.000], ["M9", 663.400, 103.000], ["M9", 663.400, 107.000], ["M9", 663.400, 111.000], ["M9", 663.400, 115.000], ["M9", 663.400, 149.000], ["M9", 663.400, 153.000], ["M9", 663.400, 157.000], ["M9", 663.400, 161.000], ["M9", 663.400, 165.000], ["M9", 663.400, 199.000], ["M9", 663.400, 203.000], ["M9", 663.400, 207.000], ["M9", 663.400, 211.000], ["M9", 663.400, 215.000], ["M9", 713.400, 3.000], ["M9", 713.400, 7.000], ["M9", 713.400, 11.000], ["M9", 713.400, 15.000], ["M9", 713.400, 49.000], ["M9", 713.400, 53.000], ["M9", 713.400, 57.000], ["M9", 713.400, 61.000], ["M9", 713.400, 65.000], ["M9", 713.400, 99.000], ["M9", 713.400, 103.000], ["M9", 713.400, 107.000], ["M9", 713.400, 111.000], ["M9", 713.400, 115.000], ["M9", 713.400, 149.000], ["M9", 713.400, 153.000], ["M9", 713.400, 157.000], ["M9", 713.400, 161.000], ["M9", 713.400, 165.000], ["M9", 713.400, 199.000], ["M9", 713.400, 203.000], ["M9", 713.400, 207.000], ["M9", 713.400, 211.000], ["M9", 713.400, 215.000], ["M9", 763.400, 3.000], ["M9", 763.400, 7.000], ["M9", 763.400, 11.000], ["M9", 763.400, 15.000], ["M9", 763.400, 49.000], ["M9", 763.400, 53.000], ["M9", 763.400, 57.000], ["M9", 763.400, 61.000], ["M9", 763.400, 65.000], ["M9", 763.400, 99.000], ["M9", 763.400, 103.000], ["M9", 763.400, 107.000], ["M9", 763.400, 111.000], ["M9", 763.400, 115.000], ["M9", 763.400, 149.000], ["M9", 763.400, 153.000], ["M9", 763.400, 157.000], ["M9", 763.400, 161.000], ["M9", 763.400, 165.000], ["M9", 763.400, 199.000], ["M9", 763.400, 203.000], ["M9", 763.400, 207.000], ["M9", 763.400, 211.000], ["M9", 763.400, 215.000], ["M9", 813.400, 3.000], ["M9", 813.400, 7.000], ["M9", 813.400, 11.000], ["M9", 813.400, 15.000], ["M9", 813.400, 49.000], ["M9", 813.400, 53.000], ["M9", 813.400, 57.000], ["M9", 813.400, 61.000], ["M9", 813.400, 65.000], ["M9", 813.400, 99.000], ["M9", 813.400, 103.000], ["M9", 813.400, 107.000], ["M9", 813.400, 111.000], ["M9", 813.400, 115.000], ["M9", 813.400, 149.000], ["M9", 813.400, 153.000], ["M9", 813.400, 157.000], ["M9", 813.400, 161.000], ["M9", 813.400, 165.000], ["M9", 813.400, 199.000], ["M9", 813.400, 203.000], ["M9", 813.400, 207.000], ["M9", 813.400, 211.000], ["M9", 813.400, 215.000], ["M9", 863.400, 3.000], ["M9", 863.400, 7.000], ["M9", 863.400, 11.000], ["M9", 863.400, 15.000], ["M9", 863.400, 49.000], ["M9", 863.400, 53.000], ["M9", 863.400, 57.000], ["M9", 863.400, 61.000], ["M9", 863.400, 65.000], ["M9", 863.400, 99.000], ["M9", 863.400, 103.000], ["M9", 863.400, 107.000], ["M9", 863.400, 111.000], ["M9", 863.400, 115.000], ["M9", 863.400, 149.000], ["M9", 863.400, 153.000], ["M9", 863.400, 157.000], ["M9", 863.400, 161.000], ["M9", 863.400, 165.000], ["M9", 863.400, 199.000], ["M9", 863.400, 203.000], ["M9", 863.400, 207.000], ["M9", 863.400, 211.000], ["M9", 863.400, 215.000], ["M9", 913.400, 3.000], ["M9", 913.400, 7.000], ["M9", 913.400, 11.000], ["M9", 913.400, 15.000], ["M9", 913.400, 49.000], ["M9", 913.400, 53.000], ["M9", 913.400, 57.000], ["M9", 913.400, 61.000], ["M9", 913.400, 65.000], ["M9", 913.400, 99.000], ["M9", 913.400, 103.000], ["M9", 913.400, 107.000], ["M9", 913.400, 111.000], ["M9", 913.400, 115.000], ["M9", 913.400, 149.000], ["M9", 913.400, 153.000], ["M9", 913.400, 157.000], ["M9", 913.400, 161.000], ["M9", 913.400, 165.000], ["M9", 913.400, 199.000], ["M9", 913.400, 203.000], ["M9", 913.400, 207.000], ["M9", 913.400, 211.000], ["M9", 913.400, 215.000], ["M9", 963.400, 3.000], ["M9", 963.400, 7.000], ["M9", 963.400, 11.000], ["M9", 963.400, 15.000], ["M9", 963.400, 49.000], ["M9", 963.400, 53.000], ["M9", 963.400, 57.000], ["M9", 963.400, 61.000], ["M9", 963.400, 65.000], ["M9", 963.400, 99.000], ["M9", 963.400, 103.000], ["M9", 963.400, 107.000], ["M9", 963.400, 111.000], ["M9", 963.400, 115.000], ["M9", 963.400, 149.000], ["M9", 963.400, 153.000], ["M9", 963.400, 157.000], ["M9", 963.400, 161.000], ["M9", 963.400, 165.000], ["M9", 963.400, 199.000], ["M9", 963.400, 203.000], ["M9", 963.400, 207.000], ["M9", 963.400, 211.000], ["M9", 963.400, 215.000], ["M9", 1013.400, 3.000], ["M9", 1013.400, 7.000], ["M9", 1013.400, 11.000], ["M9", 1013.400, 15.000], ["M9", 1013.400, 49.000], ["M9", 1013.400, 53.000], ["M9", 1013.400, 57.000], ["M9", 1013.400, 61.000], ["M9", 1013.400, 65.000], ["M9", 1013.400, 99.000], ["M9", 1013.400, 103.000], ["M9", 1013.400, 107.000], ["M9", 1013.400, 111.000], ["M9", 1013.400, 115.000], ["M9", 1013.400, 149.000], ["M9", 1013.400, 153.000], ["M9", 1013.400, 157.000], ["M9", 1013.400, 161.000], ["M9", 1013.400, 165.000], ["M9", 1013.400, 199.000], ["M9", 1013.400, 203.000], ["M9", 1013.400, 207.000], ["M9", 1013.400, 211.000], ["M9", 1013.400, 215.000], ["M9", 1063.400, 3.000], ["M9", 1063.400, 7.000], ["M9", 1063.400, 11.000], ["M9", 1063.400, 15.000], ["M9", 1063.400, 49.000], ["M9", 1063.400, 53.000], ["M9", 1063.400, 57.000], ["M9", 1063.400, 61.000], ["M9", 1063.400, 65.000], ["M9", 1063.400, 99.000], ["M9", 1063.400, 103.000], ["M9", 1063.400, 107.000], ["M9", 1063.400, 111.000], ["M9", 1063.400, 115.000], ["M9", 1063.400, 149.000], ["M9", 1063.400, 153.000], ["M9", 1063.400, 157.000], ["M9", 1063.400, 161.000], ["M9", 1063.400, 165.000], ["M9", 1063.400, 199.000], ["M9", 1063.400, 203.000], ["M9", 1063.400, 207.000], ["M9", 1063.400, 211.000], ["M9", 1063.400, 215.000], ["M9", 1113.400, 3.000], ["M9", 1113.400, 7.000], ["M9", 1113.400, 11.000], ["M9", 1113.400, 15.000], ["M9", 1113.400, 49.000], ["M9", 1113.400, 53.000], ["M9", 1113.400, 57.000], ["M9", 1113.400, 61.000], ["M9", 1113.400, 65.000], ["M9", 1113.400, 99.000], ["M9", 1113.400, 103.000], ["M9", 1113.400, 107.000], ["M9", 1113.400, 111.000], ["M9", 1113.400, 115.000], ["M9", 1113.400, 149.000], ["M9", 1113.400, 153.000], ["M9", 1113.400, 157.000], ["M9", 1113.400, 161.000], ["M9", 1113.400, 165.000], ["M9", 1113.400, 199.000], ["M9", 1113.400, 203.000], ["M9", 1113.400, 207.000], ["M9", 1113.400, 211.000], ["M9", 1113.400, 215.000], ["M9", 1163.400, 3.000], ["M9", 1163.400, 7.000], ["M9", 1163.400, 11.000], ["M9", 1163.400, 15.000], ["M9", 1163.400, 49.000], ["M9", 1163.400, 53.000], ["M9", 1163.400, 57.000], ["M9", 1163.400, 61.000], ["M9", 1163.400, 65.000], ["M9", 1163.400, 99.000], ["M9", 1163.400, 103.000], ["M9", 1163.400, 107.000], ["M9", 1163.400, 111.000], ["M9", 1163.400, 115.000], ["M9", 1163.400, 149.000], ["M9", 1163.400, 153.000], ["M9", 1163.400, 157.000], ["M9", 1163.400, 161.000], ["M9", 1163.400, 165.000], ["M9", 1163.400, 199.000], ["M9", 1163.400, 203.000], ["M9", 1163.400, 207.000], ["M9", 1163.400, 211.000], ["M9", 1163.400, 215.000], ["M9", 1213.400, 3.000], ["M9", 1213.400, 7.000], ["M9", 1213.400, 11.000], ["M9", 1213.400, 15.000], ["M9", 1213.400, 49.000], ["M9", 1213.400, 53.000], ["M9", 1213.400, 57.000], ["M9", 1213.400, 61.000], ["M9", 1213.400, 65.000], ["M9", 1213.400, 99.000], ["M9", 1213.400, 103.000], ["M9", 1213.400, 107.000], ["M9", 1213.400, 111.000], ["M9", 1213.400, 115.000], ["M9", 1213.400, 149.000], ["M9", 1213.400, 153.000], ["M9", 1213.400, 157.000], ["M9", 1213.400, 161.000], ["M9", 1213.400, 165.000], ["M9", 1213.400, 199.000], ["M9", 1213.400, 203.000], ["M9", 1213.400, 207.000], ["M9", 1213.400, 211.000], ["M9", 1213.400, 215.000], ["M9", 1263.400, 3.000], ["M9", 1263.400, 7.000], ["M9", 1263.400, 11.000], ["M9", 1263.400, 15.000], ["M9", 1263.400, 49.000], ["M9", 1263.400, 53.000], ["M9", 1263.400, 57.000], ["M9", 1263.400, 61.000], ["M9", 1263.400, 65.000], ["M9", 1263.400, 99.000], ["M9", 1263.400, 103.000], ["M9", 1263.400, 107.000], ["M9", 1263.400, 111.000], ["M9", 1263.400, 115.000], ["M9", 1263.400, 149.000], ["M9", 1263.400, 153.000], ["M9", 1263.400, 157.000], ["M9", 1263.400, 161.000], ["M9", 1263.400, 165.000], ["M9", 1263.400, 199.000], ["M9", 1263.400, 203.000], ["M9", 1263.400, 207.000], ["M9", 1263.400, 211.000], ["M9", 1263.400, 215.000], ["M9", 1313.400, 3.000], ["M9", 1313.400, 7.000], ["M9", 1313.400, 11.000], ["M9", 1313.400, 15.000], ["M9", 1313.400, 49.000], ["M9", 1313.400, 53.000], ["M9", 1313.400, 57.000], ["M9", 1313.400, 61.000], ["M9", 1313.400, 65.000], ["M9", 1313.400, 99.000], ["M9", 1313.400, 103.000], ["M9", 1313.400, 107.000], ["M9", 1313.400, 111.000], ["M9", 1313.400, 115.000], ["M9", 1313.400, 149.000], ["M9", 1313.400, 153.000], ["M9", 1313.400, 157.000], ["M9", 1313.400, 161.000], ["M9", 1313.400, 165.000], ["M9", 1313.400, 199.000], ["M9", 1313.400, 203.000], ["M9", 1313.400, 207.000], ["M9", 1313.400, 211.000], ["M9", 1313.400, 215.000], ["M9", 1363.400, 3.000], ["M9", 1363.400, 7.000], ["M9", 1363.400, 11.000], ["M9", 1363.400, 15.000], ["M9", 1363.400, 49.000], ["M9", 1363.400, 53.000], ["M9", 1363.400, 57.000], ["M9", 1363.400, 61.000], ["M9", 1363.400, 65.000], ["M9", 1363.400, 99.000], ["M9", 1363.400, 103.000], ["M9", 1363.400, 107.000], ["M9", 1363.400, 111.000], ["M9", 1363.400, 115.000], ["M9", 1363.400, 149.000], ["M9", 1363.400, 153.000], ["M9", 1363.400, 157.000], ["M9", 1363.400, 161.000], ["M9", 1363.400, 165.000], ["M9", 1363.400, 199.000], ["M9", 1363.400, 203.000], ["M9", 1363.400, 207.000], ["M9", 1363.400, 211.000], ["M9", 1363.400, 215.000], ["M9", 1413.400, 3.000], ["M9", 1413.400, 7.000], ["M9", 1413.400, 11.000], ["M9", 1413.400, 15.000], ["M9", 1413.400, 49.000], ["M9", 1413.400, 53.000], ["M9", 1413.400, 57.000], ["M9", 1413.400, 61.000], ["M9", 1413.400, 65.000], ["M9", 1413.400, 99.000], ["M9", 1413.400, 103.000], ["M9", 1413.400, 107.000], ["M9", 1413.400, 111.000], ["M9", 1413.400, 115.000], ["M9", 1413.400, 149.000], ["M9", 1413.400, 153.000], ["M9", 1413.400, 157.000], ["M9", 1413.400, 161.000], ["M9", 1413.400, 165.000], ["M9", 1413.400, 199.000], ["M9", 1413.400, 203.000], ["M9", 1413.400, 207.000], ["M9", 1413.400, 211.000], ["M9", 1413.400, 215.000], ["M9", 1463.400, 3.000], ["M9", 1463.400, 7.000], ["M9", 1463.400, 11.000], ["M9", 1463.400, 15.000], ["M9", 1463.400, 49.000], ["M9", 1463.400, 53.000], ["M9", 1463.400, 57.000], ["M9", 1463.400, 61.000], ["M9", 1463.400, 65.000], ["M9", 1463.400, 99.000], ["M9", 1463.400, 103.000], ["M9", 1463.400, 107.000], ["M9", 1463.400, 111.000], ["M9", 1463.400, 115.000], ["M9", 1463.400, 149.000], ["M9", 1463.400, 153.000], ["M9", 1463.400, 157.000], ["M9", 1463.400, 161.000], ["M9", 1463.400, 165.000], ["M9", 1463.400, 199.000], ["M9", 1463.400, 203.000], ["M9", 1463.400, 207.000], ["M9", 1463.400, 211.000], ["M9", 1463.400, 215.000]]

[vars]
outline = "base"

[files]
synth = "build/epie_engine/synth.v"
def = "build/epie_engine/$outline/final.def"
gds = "build/epie_engine/$outline/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epie_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epie_engine.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "obj_tile"
lef = "build/obj_tile/$outline/obj_tile.lef"
gds = "build/obj_tile/$outline/final.gds"
lib = { slow = "build/obj_tile/$outline/obj_tile_slow.lib", fast = "build/obj_tile/$outline/obj_tile_fast.lib", typical = "build/obj_tile/$outline/obj_tile_typical.lib" }

[[macro]]
name = "spectral"
lef = "build/spectral/$outline/spectral.lef"
gds = "build/spectral/$outline/final.gds"
lib = { slow = "build/spectral/$outline/spectral_slow.lib", fast = "build/spectral/$outline/spectral_fast.lib", typical = "build/spectral/$outline/spectral_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the register request level from the host, synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the host while the synchronized request is high"
