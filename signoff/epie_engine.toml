include = "signoff/epie_engine.limits.toml"
name = "epie_engine-$outline"
design = "designs/epie_engine.json"

# Bumps 50 um apart on each rail, each on 16 um of its M9 strap. Written by
# scripts/bump_sources.py --width 1506.384 --height 236.0. They serve the base
# outline: in the revised one (217.1 um tall) the top row lies off the straps.
power.sources.VSS = [["M9", 10.000, 10.000], ["M9", 10.000, 14.000], ["M9", 10.000, 18.000], ["M9", 10.000, 22.000], ["M9", 10.000, 26.000], ["M9", 10.000, 60.000], ["M9", 10.000, 64.000], ["M9", 10.000, 68.000], ["M9", 10.000, 72.000], ["M9", 10.000, 76.000], ["M9", 10.000, 110.000], ["M9", 10.000, 114.000], ["M9", 10.000, 118.000], ["M9", 10.000, 122.000], ["M9", 10.000, 126.000], ["M9", 10.000, 160.000], ["M9", 10.000, 164.000], ["M9", 10.000, 168.000], ["M9", 10.000, 172.000], ["M9", 10.000, 176.000], ["M9", 10.000, 210.000], ["M9", 10.000, 214.000], ["M9", 10.000, 218.000], ["M9", 10.000, 222.000], ["M9", 10.000, 226.000], ["M9", 60.000, 10.000], ["M9", 60.000, 14.000], ["M9", 60.000, 18.000], ["M9", 60.000, 22.000], ["M9", 60.000, 26.000], ["M9", 60.000, 60.000], ["M9", 60.000, 64.000], ["M9", 60.000, 68.000], ["M9", 60.000, 72.000], ["M9", 60.000, 76.000], ["M9", 60.000, 110.000], ["M9", 60.000, 114.000], ["M9", 60.000, 118.000], ["M9", 60.000, 122.000], ["M9", 60.000, 126.000], ["M9", 60.000, 160.000], ["M9", 60.000, 164.000], ["M9", 60.000, 168.000], ["M9", 60.000, 172.000], ["M9", 60.000, 176.000], ["M9", 60.000, 210.000], ["M9", 60.000, 214.000], ["M9", 60.000, 218.000], ["M9", 60.000, 222.000], ["M9", 60.000, 226.000], ["M9", 110.000, 10.000], ["M9", 110.000, 14.000], ["M9", 110.000, 18.000], ["M9", 110.000, 22.000], ["M9", 110.000, 26.000], ["M9", 110.000, 60.000], ["M9", 110.000, 64.000], ["M9", 110.000, 68.000], ["M9", 110.000, 72.000], ["M9", 110.000, 76.000], ["M9", 110.000, 110.000], ["M9", 110.000, 114.000], ["M9", 110.000, 118.000], ["M9", 110.000, 122.000], ["M9", 110.000, 126.000], ["M9", 110.000, 160.000], ["M9", 110.000, 164.000], ["M9", 110.000, 168.000], ["M9", 110.000, 172.000], ["M9", 110.000, 176.000], ["M9", 110.000, 210.000], ["M9", 110.000, 214.000], ["M9", 110.000, 218.000], ["M9", 110.000, 222.000], ["M9", 110.000, 226.000], ["M9", 160.000, 10.000], ["M9", 160.000, 14.000], ["M9", 160.000, 18.000], ["M9", 160.000, 22.000], ["M9", 160.000, 26.000], ["M9", 160.000, 60.000], ["M9", 160.000, 64.000], ["M9", 160.000, 68.000], ["M9", 160.000, 72.000], ["M9", 160.000, 76.000], ["M9", 160.000, 110.000], ["M9", 160.000, 114.000], ["M9", 160.000, 118.000], ["M9", 160.000, 122.000], ["M9", 160.000, 126.000], ["M9", 160.000, 160.000], ["M9", 160.000, 164.000], ["M9", 160.000, 168.000], ["M9", 160.000, 172.000], ["M9", 160.000, 176.000], ["M9", 160.000, 210.000], ["M9", 160.000, 214.000], ["M9", 160.000, 218.000], ["M9", 160.000, 222.000], ["M9", 160.000, 226.000], ["M9", 210.000, 10.000], ["M9", 210.000, 14.000], ["M9", 210.000, 18.000], ["M9", 210.000, 22.000], ["M9", 210.000, 26.000], ["M9", 210.000, 60.000], ["M9", 210.000, 64.000], ["M9", 210.000, 68.000], ["M9", 210.000, 72.000], ["M9", 210.000, 76.000], ["M9", 210.000, 110.000], ["M9", 210.000, 114.000], ["M9", 210.000, 118.000], ["M9", 210.000, 122.000], ["M9", 210.000, 126.000], ["M9", 210.000, 160.000], ["M9", 210.000, 164.000], ["M9", 210.000, 168.000], ["M9", 210.000, 172.000], ["M9", 210.000, 176.000], ["M9", 210.000, 210.000], ["M9", 210.000, 214.000], ["M9", 210.000, 218.000], ["M9", 210.000, 222.000], ["M9", 210.000, 226.000], ["M9", 260.000, 10.000], ["M9", 260.000, 14.000], ["M9", 260.000, 18.000], ["M9", 260.000, 22.000], ["M9", 260.000, 26.000], ["M9", 260.000, 60.000], ["M9", 260.000, 64.000], ["M9", 260.000, 68.000], ["M9", 260.000, 72.000], ["M9", 260.000, 76.000], ["M9", 260.000, 110.000], ["M9", 260.000, 114.000], ["M9", 260.000, 118.000], ["M9", 260.000, 122.000], ["M9", 260.000, 126.000], ["M9", 260.000, 160.000], ["M9", 260.000, 164.000], ["M9", 260.000, 168.000], ["M9", 260.000, 172.000], ["M9", 260.000, 176.000], ["M9", 260.000, 210.000], ["M9", 260.000, 214.000], ["M9", 260.000, 218.000], ["M9", 260.000, 222.000], ["M9", 260.000, 226.000], ["M9", 310.000, 10.000], ["M9", 310.000, 14.000], ["M9", 310.000, 18.000], ["M9", 310.000, 22.000], ["M9", 310.000, 26.000], ["M9", 310.000, 60.000], ["M9", 310.000, 64.000], ["M9", 310.000, 68.000], ["M9", 310.000, 72.000], ["M9", 310.000, 76.000], ["M9", 310.000, 110.000], ["M9", 310.000, 114.000], ["M9", 310.000, 118.000], ["M9", 310.000, 122.000], ["M9", 310.000, 126.000], ["M9", 310.000, 160.000], ["M9", 310.000, 164.000], ["M9", 310.000, 168.000], ["M9", 310.000, 172.000], ["M9", 310.000, 176.000], ["M9", 310.000, 210.000], ["M9", 310.000, 214.000], ["M9", 310.000, 218.000], ["M9", 310.000, 222.000], ["M9", 310.000, 226.000], ["M9", 360.000, 10.000], ["M9", 360.000, 14.000], ["M9", 360.000, 18.000], ["M9", 360.000, 22.000], ["M9", 360.000, 26.000], ["M9", 360.000, 60.000], ["M9", 360.000, 64.000], ["M9", 360.000, 68.000], ["M9", 360.000, 72.000], ["M9", 360.000, 76.000], ["M9", 360.000, 110.000], ["M9", 360.000, 114.000], ["M9", 360.000, 118.000], ["M9", 360.000, 122.000], ["M9", 360.000, 126.000], ["M9", 360.000, 160.000], ["M9", 360.000, 164.000], ["M9", 360.000, 168.000], ["M9", 360.000, 172.000], ["M9", 360.000, 176.000], ["M9", 360.000, 210.000], ["M9", 360.000, 214.000], ["M9", 360.000, 218.000], ["M9", 360.000, 222.000], ["M9", 360.000, 226.000], ["M9", 410.000, 10.000], ["M9", 410.000, 14.000], ["M9", 410.000, 18.000], ["M9", 410.000, 22.000], ["M9", 410.000, 26.000], ["M9", 410.000, 60.000], ["M9", 410.000, 64.000], ["M9", 410.000, 68.000], ["M9", 410.000, 72.000], ["M9", 410.000, 76.000], ["M9", 410.000, 110.000], ["M9", 410.000, 114.000], ["M9", 410.000, 118.000], ["M9", 410.000, 122.000], ["M9", 410.000, 126.000], ["M9", 410.000, 160.000], ["M9", 410.000, 164.000], ["M9", 410.000, 168.000], ["M9", 410.000, 172.000], ["M9", 410.000, 176.000], ["M9", 410.000, 210.000], ["M9", 410.000, 214.000], ["M9", 410.000, 218.000], ["M9", 410.000, 222.000], ["M9", 410.000, 226.000], ["M9", 460.000, 10.000], ["M9", 460.000, 14.000], ["M9", 460.000, 18.000], ["M9", 460.000, 22.000], ["M9", 460.000, 26.000], ["M9", 460.000, 60.000], ["M9", 460.000, 64.000], ["M9", 460.000, 68.000], ["M9", 460.000, 72.000], ["M9", 460.000, 76.000], ["M9", 460.000, 110.000], ["M9", 460.000, 114.000], ["M9", 460.000, 118.000], ["M9", 460.000, 122.000], ["M9", 460.000, 126.000], ["M9", 460.000, 160.000], ["M9", 460.000, 164.000], ["M9", 460.000, 168.000], ["M9", 460.000, 172.000], ["M9", 460.000, 176.000], ["M9", 460.000, 210.000], ["M9", 460.000, 214.000], ["M9", 460.000, 218.000], ["M9", 460.000, 222.000], ["M9", 460.000, 226.000], ["M9", 510.000, 10.000], ["M9", 510.000, 14.000], ["M9", 510.000, 18.000], ["M9", 510.000, 22.000], ["M9", 510.000, 26.000], ["M9", 510.000, 60.000], ["M9", 510.000, 64.000], ["M9", 510.000, 68.000], ["M9", 510.000, 72.000], ["M9", 510.000, 76.000], ["M9", 510.000, 110.000], ["M9", 510.000, 114.000], ["M9", 510.000, 118.000], ["M9", 510.000, 122.000], ["M9", 510.000, 126.000], ["M9", 510.000, 160.000], ["M9", 510.000, 164.000], ["M9", 510.000, 168.000], ["M9", 510.000, 172.000], ["M9", 510.000, 176.000], ["M9", 510.000, 210.000], ["M9", 510.000, 214.000], ["M9", 510.000, 218.000], ["M9", 510.000, 222.000], ["M9", 510.000, 226.000], ["M9", 560.000, 10.000], ["M9", 560.000, 14.000], ["M9", 560.000, 18.000], ["M9", 560.000, 22.000], ["M9", 560.000, 26.000], ["M9", 560.000, 60.000], ["M9", 560.000, 64.000], ["M9", 560.000, 68.000], ["M9", 560.000, 72.000], ["M9", 560.000, 76.000], ["M9", 560.000, 110.000], ["M9", 560.000, 114.000], ["M9", 560.000, 118.000], ["M9", 560.000, 122.000], ["M9", 560.000, 126.000], ["M9", 560.000, 160.000], ["M9", 560.000, 164.000], ["M9", 560.000, 168.000], ["M9", 560.000, 172.000], ["M9", 560.000, 176.000], ["M9", 560.000, 210.000], ["M9", 560.000, 214.000], ["M9", 560.000, 218.000], ["M9", 560.000, 222.000], ["M9", 560.000, 226.000], ["M9", 610.000, 10.000], ["M9", 610.000, 14.000], ["M9", 610.000, 18.000], ["M9", 610.000, 22.000], ["M9", 610.000, 26.000], ["M9", 610.000, 60.000], ["M9", 610.000, 64.000], ["M9", 610.000, 68.000], ["M9", 610.000, 72.000], ["M9", 610.000, 76.000], ["M9", 610.000, 110.000], ["M9", 610.000, 114.000], ["M9", 610.000, 118.000], ["M9", 610.000, 122.000], ["M9", 610.000, 126.000], ["M9", 610.000, 160.000], ["M9", 610.000, 164.000], ["M9", 610.000, 168.000], ["M9", 610.000, 172.000], ["M9", 610.000, 176.000], ["M9", 610.000, 210.000], ["M9", 610.000, 214.000], ["M9", 610.000, 218.000], ["M9", 610.000, 222.000], ["M9", 610.000, 226.000], ["M9", 660.000, 10.000], ["M9", 660.000, 14.000], ["M9", 660.000, 18.000], ["M9", 660.000, 22.000], ["M9", 660.000, 26.000], ["M9", 660.000, 60.000], ["M9", 660.000, 64.000], ["M9", 660.000, 68.000], ["M9", 660.000, 72.000], ["M9", 660.000, 76.000], ["M9", 660.000, 110.000], ["M9", 660.000, 114.000], ["M9", 660.000, 118.000], ["M9", 660.000, 122.000], ["M9", 660.000, 126.000], ["M9", 660.000, 160.000], ["M9", 660.000, 164.000], ["M9", 660.000, 168.000], ["M9", 660.000, 172.000], ["M9", 660.000, 176.000], ["M9", 660.000, 210.000], ["M9", 660.000, 214.000], ["M9", 660.000, 218.000], ["M9", 660.000, 222.000], ["M9", 660.000, 226.000], ["M9", 710.000, 10.000], ["M9", 710.000, 14.000], ["M9", 710.000, 18.000], ["M9", 710.000, 22.000], ["M9", 710.000, 26.000], ["M9", 710.000, 60.000], ["M9", 710.000, 64.000], ["M9", 710.000, 68.000], ["M9", 710.000, 72.000], ["M9", 710.000, 76.000], ["M9", 710.000, 110.000], ["M9", 710.000, 114.000], ["M9", 710.000, 118.000], ["M9", 710.000, 122.000], ["M9", 710.000, 126.000], ["M9", 710.000, 160.000], ["M9", 710.000, 164.000], ["M9", 710.000, 168.000], ["M9", 710.000, 172.000], ["M9", 710.000, 176.000], ["M9", 710.000, 210.000], ["M9", 710.000, 214.000], ["M9", 710.000, 218.000], ["M9", 710.000, 222.000], ["M9", 710.000, 226.000], ["M9", 760.000, 10.000], ["M9", 760.000, 14.000], ["M9", 760.000, 18.000], ["M9", 760.000, 22.000], ["M9", 760.000, 26.000], ["M9", 760.000, 60.000], ["M9", 760.000, 64.000], ["M9", 760.000, 68.000], ["M9", 760.000, 72.000], ["M9", 760.000, 76.000], ["M9", 760.000, 110.000], ["M9", 760.000, 114.000], ["M9", 760.000, 118.000], ["M9", 760.000, 122.000], ["M9", 760.000, 126.000], ["M9", 760.000, 160.000], ["M9", 760.000, 164.000], ["M9", 760.000, 168.000], ["M9", 760.000, 172.000], ["M9", 760.000, 176.000], ["M9", 760.000, 210.000], ["M9", 760.000, 214.000], ["M9", 760.000, 218.000], ["M9", 760.000, 222.000], ["M9", 760.000, 226.000], ["M9", 810.000, 10.000], ["M9", 810.000, 14.000], ["M9", 810.000, 18.000], ["M9", 810.000, 22.000], ["M9", 810.000, 26.000], ["M9", 810.000, 60.000], ["M9", 810.000, 64.000], ["M9", 810.000, 68.000], ["M9", 810.000, 72.000], ["M9", 810.000, 76.000], ["M9", 810.000, 110.000], ["M9", 810.000, 114.000], ["M9", 810.000, 118.000], ["M9", 810.000, 122.000], ["M9", 810.000, 126.000], ["M9", 810.000, 160.000], ["M9", 810.000, 164.000], ["M9", 810.000, 168.000], ["M9", 810.000, 172.000], ["M9", 810.000, 176.000], ["M9", 810.000, 210.000], ["M9", 810.000, 214.000], ["M9", 810.000, 218.000], ["M9", 810.000, 222.000], ["M9", 810.000, 226.000], ["M9", 860.000, 10.000], ["M9", 860.000, 14.000], ["M9", 860.000, 18.000], ["M9", 860.000, 22.000], ["M9", 860.000, 26.000], ["M9", 860.000, 60.000], ["M9", 860.000, 64.000], ["M9", 860.000, 68.000], ["M9", 860.000, 72.000], ["M9", 860.000, 76.000], ["M9", 860.000, 110.000], ["M9", 860.000, 114.000], ["M9", 860.000, 118.000], ["M9", 860.000, 122.000], ["M9", 860.000, 126.000], ["M9", 860.000, 160.000], ["M9", 860.000, 164.000], ["M9", 860.000, 168.000], ["M9", 860.000, 172.000], ["M9", 860.000, 176.000], ["M9", 860.000, 210.000], ["M9", 860.000, 214.000], ["M9", 860.000, 218.000], ["M9", 860.000, 222.000], ["M9", 860.000, 226.000], ["M9", 910.000, 10.000], ["M9", 910.000, 14.000], ["M9", 910.000, 18.000], ["M9", 910.000, 22.000], ["M9", 910.000, 26.000], ["M9", 910.000, 60.000], ["M9", 910.000, 64.000], ["M9", 910.000, 68.000], ["M9", 910.000, 72.000], ["M9", 910.000, 76.000], ["M9", 910.000, 110.000], ["M9", 910.000, 114.000], ["M9", 910.000, 118.000], ["M9", 910.000, 122.000], ["M9", 910.000, 126.000], ["M9", 910.000, 160.000], ["M9", 910.000, 164.000], ["M9", 910.000, 168.000], ["M9", 910.000, 172.000], ["M9", 910.000, 176.000], ["M9", 910.000, 210.000], ["M9", 910.000, 214.000], ["M9", 910.000, 218.000], ["M9", 910.000, 222.000], ["M9", 910.000, 226.000], ["M9", 960.000, 10.000], ["M9", 960.000, 14.000], ["M9", 960.000, 18.000], ["M9", 960.000, 22.000], ["M9", 960.000, 26.000], ["M9", 960.000, 60.000], ["M9", 960.000, 64.000], ["M9", 960.000, 68.000], ["M9", 960.000, 72.000], ["M9", 960.000, 76.000], ["M9", 960.000, 110.000], ["M9", 960.000, 114.000], ["M9", 960.000, 118.000], ["M9", 960.000, 122.000], ["M9", 960.000, 126.000], ["M9", 960.000, 160.000], ["M9", 960.000, 164.000], ["M9", 960.000, 168.000], ["M9", 960.000, 172.000], ["M9", 960.000, 176.000], ["M9", 960.000, 210.000], ["M9", 960.000, 214.000], ["M9", 960.000, 218.000], ["M9", 960.000, 222.000], ["M9", 960.000, 226.000], ["M9", 1010.000, 10.000], ["M9", 1010.000, 14.000], ["M9", 1010.000, 18.000], ["M9", 1010.000, 22.000], ["M9", 1010.000, 26.000], ["M9", 1010.000, 60.000], ["M9", 1010.000, 64.000], ["M9", 1010.000, 68.000], ["M9", 1010.000, 72.000], ["M9", 1010.000, 76.000], ["M9", 1010.000, 110.000], ["M9", 1010.000, 114.000], ["M9", 1010.000, 118.000], ["M9", 1010.000, 122.000], ["M9", 1010.000, 126.000], ["M9", 1010.000, 160.000], ["M9", 1010.000, 164.000], ["M9", 1010.000, 168.000], ["M9", 1010.000, 172.000], ["M9", 1010.000, 176.000], ["M9", 1010.000, 210.000], ["M9", 1010.000, 214.000], ["M9", 1010.000, 218.000], ["M9", 1010.000, 222.000], ["M9", 1010.000, 226.000], ["M9", 1060.000, 10.000], ["M9", 1060.000, 14.000], ["M9", 1060.000, 18.000], ["M9", 1060.000, 22.000], ["M9", 1060.000, 26.000], ["M9", 1060.000, 60.000], ["M9", 1060.000, 64.000], ["M9", 1060.000, 68.000], ["M9", 1060.000, 72.000], ["M9", 1060.000, 76.000], ["M9", 1060.000, 110.000], ["M9", 1060.000, 114.000], ["M9", 1060.000, 118.000], ["M9", 1060.000, 122.000], ["M9", 1060.000, 126.000], ["M9", 1060.000, 160.000], ["M9", 1060.000, 164.000], ["M9", 1060.000, 168.000], ["M9", 1060.000, 172.000], ["M9", 1060.000, 176.000], ["M9", 1060.000, 210.000], ["M9", 1060.000, 214.000], ["M9", 1060.000, 218.000], ["M9", 1060.000, 222.000], ["M9", 1060.000, 226.000], ["M9", 1110.000, 10.000], ["M9", 1110.000, 14.000], ["M9", 1110.000, 18.000], ["M9", 1110.000, 22.000], ["M9", 1110.000, 26.000], ["M9", 1110.000, 60.000], ["M9", 1110.000, 64.000], ["M9", 1110.000, 68.000], ["M9", 1110.000, 72.000], ["M9", 1110.000, 76.000], ["M9", 1110.000, 110.000], ["M9", 1110.000, 114.000], ["M9", 1110.000, 118.000], ["M9", 1110.000, 122.000], ["M9", 1110.000, 126.000], ["M9", 1110.000, 160.000], ["M9", 1110.000, 164.000], ["M9", 1110.000, 168.000], ["M9", 1110.000, 172.000], ["M9", 1110.000, 176.000], ["M9", 1110.000, 210.000], ["M9", 1110.000, 214.000], ["M9", 1110.000, 218.000], ["M9", 1110.000, 222.000], ["M9", 1110.000, 226.000], ["M9", 1160.000, 10.000], ["M9", 1160.000, 14.000], ["M9", 1160.000, 18.000], ["M9", 1160.000, 22.000], ["M9", 1160.000, 26.000], ["M9", 1160.000, 60.000], ["M9", 1160.000, 64.000], ["M9", 1160.000, 68.000], ["M9", 1160.000, 72.000], ["M9", 1160.000, 76.000], ["M9", 1160.000, 110.000], ["M9", 1160.000, 114.000], ["M9", 1160.000, 118.000], ["M9", 1160.000, 122.000], ["M9", 1160.000, 126.000], ["M9", 1160.000, 160.000], ["M9", 1160.000, 164.000], ["M9", 1160.000, 168.000], ["M9", 1160.000, 172.000], ["M9", 1160.000, 176.000], ["M9", 1160.000, 210.000], ["M9", 1160.000, 214.000], ["M9", 1160.000, 218.000], ["M9", 1160.000, 222.000], ["M9", 1160.000, 226.000], ["M9", 1210.000, 10.000], ["M9", 1210.000, 14.000], ["M9", 1210.000, 18.000], ["M9", 1210.000, 22.000], ["M9", 1210.000, 26.000], ["M9", 1210.000, 60.000], ["M9", 1210.000, 64.000], ["M9", 1210.000, 68.000], ["M9", 1210.000, 72.000], ["M9", 1210.000, 76.000], ["M9", 1210.000, 110.000], ["M9", 1210.000, 114.000], ["M9", 1210.000, 118.000], ["M9", 1210.000, 122.000], ["M9", 1210.000, 126.000], ["M9", 1210.000, 160.000], ["M9", 1210.000, 164.000], ["M9", 1210.000, 168.000], ["M9", 1210.000, 172.000], ["M9", 1210.000, 176.000], ["M9", 1210.000, 210.000], ["M9", 1210.000, 214.000], ["M9", 1210.000, 218.000], ["M9", 1210.000, 222.000], ["M9", 1210.000, 226.000], ["M9", 1260.000, 10.000], ["M9", 1260.000, 14.000], ["M9", 1260.000, 18.000], ["M9", 1260.000, 22.000], ["M9", 1260.000, 26.000], ["M9", 1260.000, 60.000], ["M9", 1260.000, 64.000], ["M9", 1260.000, 68.000], ["M9", 1260.000, 72.000], ["M9", 1260.000, 76.000], ["M9", 1260.000, 110.000], ["M9", 1260.000, 114.000], ["M9", 1260.000, 118.000], ["M9", 1260.000, 122.000], ["M9", 1260.000, 126.000], ["M9", 1260.000, 160.000], ["M9", 1260.000, 164.000], ["M9", 1260.000, 168.000], ["M9", 1260.000, 172.000], ["M9", 1260.000, 176.000], ["M9", 1260.000, 210.000], ["M9", 1260.000, 214.000], ["M9", 1260.000, 218.000], ["M9", 1260.000, 222.000], ["M9", 1260.000, 226.000], ["M9", 1310.000, 10.000], ["M9", 1310.000, 14.000], ["M9", 1310.000, 18.000], ["M9", 1310.000, 22.000], ["M9", 1310.000, 26.000], ["M9", 1310.000, 60.000], ["M9", 1310.000, 64.000], ["M9", 1310.000, 68.000], ["M9", 1310.000, 72.000], ["M9", 1310.000, 76.000], ["M9", 1310.000, 110.000], ["M9", 1310.000, 114.000], ["M9", 1310.000, 118.000], ["M9", 1310.000, 122.000], ["M9", 1310.000, 126.000], ["M9", 1310.000, 160.000], ["M9", 1310.000, 164.000], ["M9", 1310.000, 168.000], ["M9", 1310.000, 172.000], ["M9", 1310.000, 176.000], ["M9", 1310.000, 210.000], ["M9", 1310.000, 214.000], ["M9", 1310.000, 218.000], ["M9", 1310.000, 222.000], ["M9", 1310.000, 226.000], ["M9", 1360.000, 10.000], ["M9", 1360.000, 14.000], ["M9", 1360.000, 18.000], ["M9", 1360.000, 22.000], ["M9", 1360.000, 26.000], ["M9", 1360.000, 60.000], ["M9", 1360.000, 64.000], ["M9", 1360.000, 68.000], ["M9", 1360.000, 72.000], ["M9", 1360.000, 76.000], ["M9", 1360.000, 110.000], ["M9", 1360.000, 114.000], ["M9", 1360.000, 118.000], ["M9", 1360.000, 122.000], ["M9", 1360.000, 126.000], ["M9", 1360.000, 160.000], ["M9", 1360.000, 164.000], ["M9", 1360.000, 168.000], ["M9", 1360.000, 172.000], ["M9", 1360.000, 176.000], ["M9", 1360.000, 210.000], ["M9", 1360.000, 214.000], ["M9", 1360.000, 218.000], ["M9", 1360.000, 222.000], ["M9", 1360.000, 226.000], ["M9", 1410.000, 10.000], ["M9", 1410.000, 14.000], ["M9", 1410.000, 18.000], ["M9", 1410.000, 22.000], ["M9", 1410.000, 26.000], ["M9", 1410.000, 60.000], ["M9", 1410.000, 64.000], ["M9", 1410.000, 68.000], ["M9", 1410.000, 72.000], ["M9", 1410.000, 76.000], ["M9", 1410.000, 110.000], ["M9", 1410.000, 114.000], ["M9", 1410.000, 118.000], ["M9", 1410.000, 122.000], ["M9", 1410.000, 126.000], ["M9", 1410.000, 160.000], ["M9", 1410.000, 164.000], ["M9", 1410.000, 168.000], ["M9", 1410.000, 172.000], ["M9", 1410.000, 176.000], ["M9", 1410.000, 210.000], ["M9", 1410.000, 214.000], ["M9", 1410.000, 218.000], ["M9", 1410.000, 222.000], ["M9", 1410.000, 226.000], ["M9", 1460.000, 10.000], ["M9", 1460.000, 14.000], ["M9", 1460.000, 18.000], ["M9", 1460.000, 22.000], ["M9", 1460.000, 26.000], ["M9", 1460.000, 60.000], ["M9", 1460.000, 64.000], ["M9", 1460.000, 68.000], ["M9", 1460.000, 72.000], ["M9", 1460.000, 76.000], ["M9", 1460.000, 110.000], ["M9", 1460.000, 114.000], ["M9", 1460.000, 118.000], ["M9", 1460.000, 122.000], ["M9", 1460.000, 126.000], ["M9", 1460.000, 160.000], ["M9", 1460.000, 164.000], ["M9", 1460.000, 168.000], ["M9", 1460.000, 172.000], ["M9", 1460.000, 176.000], ["M9", 1460.000, 210.000], ["M9", 1460.000, 214.000], ["M9", 1460.000, 218.000], ["M9", 1460.000, 222.000], ["M9", 1460.000, 226.000]]
power.sources.VDD = [["M9", 12.600, 10.000], ["M9", 12.600, 14.000], ["M9", 12.600, 18.000], ["M9", 12.600, 22.000], ["M9", 12.600, 26.000], ["M9", 12.600, 60.000], ["M9", 12.600, 64.000], ["M9", 12.600, 68.000], ["M9", 12.600, 72.000], ["M9", 12.600, 76.000], ["M9", 12.600, 110.000], ["M9", 12.600, 114.000], ["M9", 12.600, 118.000], ["M9", 12.600, 122.000], ["M9", 12.600, 126.000], ["M9", 12.600, 160.000], ["M9", 12.600, 164.000], ["M9", 12.600, 168.000], ["M9", 12.600, 172.000], ["M9", 12.600, 176.000], ["M9", 12.600, 210.000], ["M9", 12.600, 214.000], ["M9", 12.600, 218.000], ["M9", 12.600, 222.000], ["M9", 12.600, 226.000], ["M9", 62.600, 10.000], ["M9", 62.600, 14.000], ["M9", 62.600, 18.000], ["M9", 62.600, 22.000], ["M9", 62.600, 26.000], ["M9", 62.600, 60.000], ["M9", 62.600, 64.000], ["M9", 62.600, 68.000], ["M9", 62.600, 72.000], ["M9", 62.600, 76.000], ["M9", 62.600, 110.000], ["M9", 62.600, 114.000], ["M9", 62.600, 118.000], ["M9", 62.600, 122.000], ["M9", 62.600, 126.000], ["M9", 62.600, 160.000], ["M9", 62.600, 164.000], ["M9", 62.600, 168.000], ["M9", 62.600, 172.000], ["M9", 62.600, 176.000], ["M9", 62.600, 210.000], ["M9", 62.600, 214.000], ["M9", 62.600, 218.000], ["M9", 62.600, 222.000], ["M9", 62.600, 226.000], ["M9", 112.600, 10.000], ["M9", 112.600, 14.000], ["M9", 112.600, 18.000], ["M9", 112.600, 22.000], ["M9", 112.600, 26.000], ["M9", 112.600, 60.000], ["M9", 112.600, 64.000], ["M9", 112.600, 68.000], ["M9", 112.600, 72.000], ["M9", 112.600, 76.000], ["M9", 112.600, 110.000], ["M9", 112.600, 114.000], ["M9", 112.600, 118.000], ["M9", 112.600, 122.000], ["M9", 112.600, 126.000], ["M9", 112.600, 160.000], ["M9", 112.600, 164.000], ["M9", 112.600, 168.000], ["M9", 112.600, 172.000], ["M9", 112.600, 176.000], ["M9", 112.600, 210.000], ["M9", 112.600, 214.000], ["M9", 112.600, 218.000], ["M9", 112.600, 222.000], ["M9", 112.600, 226.000], ["M9", 162.600, 10.000], ["M9", 162.600, 14.000], ["M9", 162.600, 18.000], ["M9", 162.600, 22.000], ["M9", 162.600, 26.000], ["M9", 162.600, 60.000], ["M9", 162.600, 64.000], ["M9", 162.600, 68.000], ["M9", 162.600, 72.000], ["M9", 162.600, 76.000], ["M9", 162.600, 110.000], ["M9", 162.600, 114.000], ["M9", 162.600, 118.000], ["M9", 162.600, 122.000], ["M9", 162.600, 126.000], ["M9", 162.600, 160.000], ["M9", 162.600, 164.000], ["M9", 162.600, 168.000], ["M9", 162.600, 172.000], ["M9", 162.600, 176.000], ["M9", 162.600, 210.000], ["M9", 162.600, 214.000], ["M9", 162.600, 218.000], ["M9", 162.600, 222.000], ["M9", 162.600, 226.000], ["M9", 212.600, 10.000], ["M9", 212.600, 14.000], ["M9", 212.600, 18.000], ["M9", 212.600, 22.000], ["M9", 212.600, 26.000], ["M9", 212.600, 60.000], ["M9", 212.600, 64.000], ["M9", 212.600, 68.000], ["M9", 212.600, 72.000], ["M9", 212.600, 76.000], ["M9", 212.600, 110.000], ["M9", 212.600, 114.000], ["M9", 212.600, 118.000], ["M9", 212.600, 122.000], ["M9", 212.600, 126.000], ["M9", 212.600, 160.000], ["M9", 212.600, 164.000], ["M9", 212.600, 168.000], ["M9", 212.600, 172.000], ["M9", 212.600, 176.000], ["M9", 212.600, 210.000], ["M9", 212.600, 214.000], ["M9", 212.600, 218.000], ["M9", 212.600, 222.000], ["M9", 212.600, 226.000], ["M9", 262.600, 10.000], ["M9", 262.600, 14.000], ["M9", 262.600, 18.000], ["M9", 262.600, 22.000], ["M9", 262.600, 26.000], ["M9", 262.600, 60.000], ["M9", 262.600, 64.000], ["M9", 262.600, 68.000], ["M9", 262.600, 72.000], ["M9", 262.600, 76.000], ["M9", 262.600, 110.000], ["M9", 262.600, 114.000], ["M9", 262.600, 118.000], ["M9", 262.600, 122.000], ["M9", 262.600, 126.000], ["M9", 262.600, 160.000], ["M9", 262.600, 164.000], ["M9", 262.600, 168.000], ["M9", 262.600, 172.000], ["M9", 262.600, 176.000], ["M9", 262.600, 210.000], ["M9", 262.600, 214.000], ["M9", 262.600, 218.000], ["M9", 262.600, 222.000], ["M9", 262.600, 226.000], ["M9", 312.600, 10.000], ["M9", 312.600, 14.000], ["M9", 312.600, 18.000], ["M9", 312.600, 22.000], ["M9", 312.600, 26.000], ["M9", 312.600, 60.000], ["M9", 312.600, 64.000], ["M9", 312.600, 68.000], ["M9", 312.600, 72.000], ["M9", 312.600, 76.000], ["M9", 312.600, 110.000], ["M9", 312.600, 114.000], ["M9", 312.600, 118.000], ["M9", 312.600, 122.000], ["M9", 312.600, 126.000], ["M9", 312.600, 160.000], ["M9", 312.600, 164.000], ["M9", 312.600, 168.000], ["M9", 312.600, 172.000], ["M9", 312.600, 176.000], ["M9", 312.600, 210.000], ["M9", 312.600, 214.000], ["M9", 312.600, 218.000], ["M9", 312.600, 222.000], ["M9", 312.600, 226.000], ["M9", 362.600, 10.000], ["M9", 362.600, 14.000], ["M9", 362.600, 18.000], ["M9", 362.600, 22.000], ["M9", 362.600, 26.000], ["M9", 362.600, 60.000], ["M9", 362.600, 64.000], ["M9", 362.600, 68.000], ["M9", 362.600, 72.000], ["M9", 362.600, 76.000], ["M9", 362.600, 110.000], ["M9", 362.600, 114.000], ["M9", 362.600, 118.000], ["M9", 362.600, 122.000], ["M9", 362.600, 126.000], ["M9", 362.600, 160.000], ["M9", 362.600, 164.000], ["M9", 362.600, 168.000], ["M9", 362.600, 172.000], ["M9", 362.600, 176.000], ["M9", 362.600, 210.000], ["M9", 362.600, 214.000], ["M9", 362.600, 218.000], ["M9", 362.600, 222.000], ["M9", 362.600, 226.000], ["M9", 412.600, 10.000], ["M9", 412.600, 14.000], ["M9", 412.600, 18.000], ["M9", 412.600, 22.000], ["M9", 412.600, 26.000], ["M9", 412.600, 60.000], ["M9", 412.600, 64.000], ["M9", 412.600, 68.000], ["M9", 412.600, 72.000], ["M9", 412.600, 76.000], ["M9", 412.600, 110.000], ["M9", 412.600, 114.000], ["M9", 412.600, 118.000], ["M9", 412.600, 122.000], ["M9", 412.600, 126.000], ["M9", 412.600, 160.000], ["M9", 412.600, 164.000], ["M9", 412.600, 168.000], ["M9", 412.600, 172.000], ["M9", 412.600, 176.000], ["M9", 412.600, 210.000], ["M9", 412.600, 214.000], ["M9", 412.600, 218.000], ["M9", 412.600, 222.000], ["M9", 412.600, 226.000], ["M9", 462.600, 10.000], ["M9", 462.600, 14.000], ["M9", 462.600, 18.000], ["M9", 462.600, 22.000], ["M9", 462.600, 26.000], ["M9", 462.600, 60.000], ["M9", 462.600, 64.000], ["M9", 462.600, 68.000], ["M9", 462.600, 72.000], ["M9", 462.600, 76.000], ["M9", 462.600, 110.000], ["M9", 462.600, 114.000], ["M9", 462.600, 118.000], ["M9", 462.600, 122.000], ["M9", 462.600, 126.000], ["M9", 462.600, 160.000], ["M9", 462.600, 164.000], ["M9", 462.600, 168.000], ["M9", 462.600, 172.000], ["M9", 462.600, 176.000], ["M9", 462.600, 210.000], ["M9", 462.600, 214.000], ["M9", 462.600, 218.000], ["M9", 462.600, 222.000], ["M9", 462.600, 226.000], ["M9", 512.600, 10.000], ["M9", 512.600, 14.000], ["M9", 512.600, 18.000], ["M9", 512.600, 22.000], ["M9", 512.600, 26.000], ["M9", 512.600, 60.000], ["M9", 512.600, 64.000], ["M9", 512.600, 68.000], ["M9", 512.600, 72.000], ["M9", 512.600, 76.000], ["M9", 512.600, 110.000], ["M9", 512.600, 114.000], ["M9", 512.600, 118.000], ["M9", 512.600, 122.000], ["M9", 512.600, 126.000], ["M9", 512.600, 160.000], ["M9", 512.600, 164.000], ["M9", 512.600, 168.000], ["M9", 512.600, 172.000], ["M9", 512.600, 176.000], ["M9", 512.600, 210.000], ["M9", 512.600, 214.000], ["M9", 512.600, 218.000], ["M9", 512.600, 222.000], ["M9", 512.600, 226.000], ["M9", 562.600, 10.000], ["M9", 562.600, 14.000], ["M9", 562.600, 18.000], ["M9", 562.600, 22.000], ["M9", 562.600, 26.000], ["M9", 562.600, 60.000], ["M9", 562.600, 64.000], ["M9", 562.600, 68.000], ["M9", 562.600, 72.000], ["M9", 562.600, 76.000], ["M9", 562.600, 110.000], ["M9", 562.600, 114.000], ["M9", 562.600, 118.000], ["M9", 562.600, 122.000], ["M9", 562.600, 126.000], ["M9", 562.600, 160.000], ["M9", 562.600, 164.000], ["M9", 562.600, 168.000], ["M9", 562.600, 172.000], ["M9", 562.600, 176.000], ["M9", 562.600, 210.000], ["M9", 562.600, 214.000], ["M9", 562.600, 218.000], ["M9", 562.600, 222.000], ["M9", 562.600, 226.000], ["M9", 612.600, 10.000], ["M9", 612.600, 14.000], ["M9", 612.600, 18.000], ["M9", 612.600, 22.000], ["M9", 612.600, 26.000], ["M9", 612.600, 60.000], ["M9", 612.600, 64.000], ["M9", 612.600, 68.000], ["M9", 612.600, 72.000], ["M9", 612.600, 76.000], ["M9", 612.600, 110.000], ["M9", 612.600, 114.000], ["M9", 612.600, 118.000], ["M9", 612.600, 122.000], ["M9", 612.600, 126.000], ["M9", 612.600, 160.000], ["M9", 612.600, 164.000], ["M9", 612.600, 168.000], ["M9", 612.600, 172.000], ["M9", 612.600, 176.000], ["M9", 612.600, 210.000], ["M9", 612.600, 214.000], ["M9", 612.600, 218.000], ["M9", 612.600, 222.000], ["M9", 612.600, 226.000], ["M9", 662.600, 10.000], ["M9", 662.600, 14.000], ["M9", 662.600, 18.000], ["M9", 662.600, 22.000], ["M9", 662.600, 26.000], ["M9", 662.600, 60.000], ["M9", 662.600, 64.000], ["M9", 662.600, 68.000], ["M9", 662.600, 72.000], ["M9", 662.600, 76.000], ["M9", 662.600, 110.000], ["M9", 662.600, 114.000], ["M9", 662.600, 118.000], ["M9", 662.600, 122.000], ["M9", 662.600, 126.000], ["M9", 662.600, 160.000], ["M9", 662.600, 164.000], ["M9", 662.600, 168.000], ["M9", 662.600, 172.000], ["M9", 662.600, 176.000], ["M9", 662.600, 210.000], ["M9", 662.600, 214.000], ["M9", 662.600, 218.000], ["M9", 662.600, 222.000], ["M9", 662.600, 226.000], ["M9", 712.600, 10.000], ["M9", 712.600, 14.000], ["M9", 712.600, 18.000], ["M9", 712.600, 22.000], ["M9", 712.600, 26.000], ["M9", 712.600, 60.000], ["M9", 712.600, 64.000], ["M9", 712.600, 68.000], ["M9", 712.600, 72.000], ["M9", 712.600, 76.000], ["M9", 712.600, 110.000], ["M9", 712.600, 114.000], ["M9", 712.600, 118.000], ["M9", 712.600, 122.000], ["M9", 712.600, 126.000], ["M9", 712.600, 160.000], ["M9", 712.600, 164.000], ["M9", 712.600, 168.000], ["M9", 712.600, 172.000], ["M9", 712.600, 176.000], ["M9", 712.600, 210.000], ["M9", 712.600, 214.000], ["M9", 712.600, 218.000], ["M9", 712.600, 222.000], ["M9", 712.600, 226.000], ["M9", 762.600, 10.000], ["M9", 762.600, 14.000], ["M9", 762.600, 18.000], ["M9", 762.600, 22.000], ["M9", 762.600, 26.000], ["M9", 762.600, 60.000], ["M9", 762.600, 64.000], ["M9", 762.600, 68.000], ["M9", 762.600, 72.000], ["M9", 762.600, 76.000], ["M9", 762.600, 110.000], ["M9", 762.600, 114.000], ["M9", 762.600, 118.000], ["M9", 762.600, 122.000], ["M9", 762.600, 126.000], ["M9", 762.600, 160.000], ["M9", 762.600, 164.000], ["M9", 762.600, 168.000], ["M9", 762.600, 172.000], ["M9", 762.600, 176.000], ["M9", 762.600, 210.000], ["M9", 762.600, 214.000], ["M9", 762.600, 218.000], ["M9", 762.600, 222.000], ["M9", 762.600, 226.000], ["M9", 812.600, 10.000], ["M9", 812.600, 14.000], ["M9", 812.600, 18.000], ["M9", 812.600, 22.000], ["M9", 812.600, 26.000], ["M9", 812.600, 60.000], ["M9", 812.600, 64.000], ["M9", 812.600, 68.000], ["M9", 812.600, 72.000], ["M9", 812.600, 76.000], ["M9", 812.600, 110.000], ["M9", 812.600, 114.000], ["M9", 812.600, 118.000], ["M9", 812.600, 122.000], ["M9", 812.600, 126.000], ["M9", 812.600, 160.000], ["M9", 812.600, 164.000], ["M9", 812.600, 168.000], ["M9", 812.600, 172.000], ["M9", 812.600, 176.000], ["M9", 812.600, 210.000], ["M9", 812.600, 214.000], ["M9", 812.600, 218.000], ["M9", 812.600, 222.000], ["M9", 812.600, 226.000], ["M9", 862.600, 10.000], ["M9", 862.600, 14.000], ["M9", 862.600, 18.000], ["M9", 862.600, 22.000], ["M9", 862.600, 26.000], ["M9", 862.600, 60.000], ["M9", 862.600, 64.000], ["M9", 862.600, 68.000], ["M9", 862.600, 72.000], ["M9", 862.600, 76.000], ["M9", 862.600, 110.000], ["M9", 862.600, 114.000], ["M9", 862.600, 118.000], ["M9", 862.600, 122.000], ["M9", 862.600, 126.000], ["M9", 862.600, 160.000], ["M9", 862.600, 164.000], ["M9", 862.600, 168.000], ["M9", 862.600, 172.000], ["M9", 862.600, 176.000], ["M9", 862.600, 210.000], ["M9", 862.600, 214.000], ["M9", 862.600, 218.000], ["M9", 862.600, 222.000], ["M9", 862.600, 226.000], ["M9", 912.600, 10.000], ["M9", 912.600, 14.000], ["M9", 912.600, 18.000], ["M9", 912.600, 22.000], ["M9", 912.600, 26.000], ["M9", 912.600, 60.000], ["M9", 912.600, 64.000], ["M9", 912.600, 68.000], ["M9", 912.600, 72.000], ["M9", 912.600, 76.000], ["M9", 912.600, 110.000], ["M9", 912.600, 114.000], ["M9", 912.600, 118.000], ["M9", 912.600, 122.000], ["M9", 912.600, 126.000], ["M9", 912.600, 160.000], ["M9", 912.600, 164.000], ["M9", 912.600, 168.000], ["M9", 912.600, 172.000], ["M9", 912.600, 176.000], ["M9", 912.600, 210.000], ["M9", 912.600, 214.000], ["M9", 912.600, 218.000], ["M9", 912.600, 222.000], ["M9", 912.600, 226.000], ["M9", 962.600, 10.000], ["M9", 962.600, 14.000], ["M9", 962.600, 18.000], ["M9", 962.600, 22.000], ["M9", 962.600, 26.000], ["M9", 962.600, 60.000], ["M9", 962.600, 64.000], ["M9", 962.600, 68.000], ["M9", 962.600, 72.000], ["M9", 962.600, 76.000], ["M9", 962.600, 110.000], ["M9", 962.600, 114.000], ["M9", 962.600, 118.000], ["M9", 962.600, 122.000], ["M9", 962.600, 126.000], ["M9", 962.600, 160.000], ["M9", 962.600, 164.000], ["M9", 962.600, 168.000], ["M9", 962.600, 172.000], ["M9", 962.600, 176.000], ["M9", 962.600, 210.000], ["M9", 962.600, 214.000], ["M9", 962.600, 218.000], ["M9", 962.600, 222.000], ["M9", 962.600, 226.000], ["M9", 1012.600, 10.000], ["M9", 1012.600, 14.000], ["M9", 1012.600, 18.000], ["M9", 1012.600, 22.000], ["M9", 1012.600, 26.000], ["M9", 1012.600, 60.000], ["M9", 1012.600, 64.000], ["M9", 1012.600, 68.000], ["M9", 1012.600, 72.000], ["M9", 1012.600, 76.000], ["M9", 1012.600, 110.000], ["M9", 1012.600, 114.000], ["M9", 1012.600, 118.000], ["M9", 1012.600, 122.000], ["M9", 1012.600, 126.000], ["M9", 1012.600, 160.000], ["M9", 1012.600, 164.000], ["M9", 1012.600, 168.000], ["M9", 1012.600, 172.000], ["M9", 1012.600, 176.000], ["M9", 1012.600, 210.000], ["M9", 1012.600, 214.000], ["M9", 1012.600, 218.000], ["M9", 1012.600, 222.000], ["M9", 1012.600, 226.000], ["M9", 1062.600, 10.000], ["M9", 1062.600, 14.000], ["M9", 1062.600, 18.000], ["M9", 1062.600, 22.000], ["M9", 1062.600, 26.000], ["M9", 1062.600, 60.000], ["M9", 1062.600, 64.000], ["M9", 1062.600, 68.000], ["M9", 1062.600, 72.000], ["M9", 1062.600, 76.000], ["M9", 1062.600, 110.000], ["M9", 1062.600, 114.000], ["M9", 1062.600, 118.000], ["M9", 1062.600, 122.000], ["M9", 1062.600, 126.000], ["M9", 1062.600, 160.000], ["M9", 1062.600, 164.000], ["M9", 1062.600, 168.000], ["M9", 1062.600, 172.000], ["M9", 1062.600, 176.000], ["M9", 1062.600, 210.000], ["M9", 1062.600, 214.000], ["M9", 1062.600, 218.000], ["M9", 1062.600, 222.000], ["M9", 1062.600, 226.000], ["M9", 1112.600, 10.000], ["M9", 1112.600, 14.000], ["M9", 1112.600, 18.000], ["M9", 1112.600, 22.000], ["M9", 1112.600, 26.000], ["M9", 1112.600, 60.000], ["M9", 1112.600, 64.000], ["M9", 1112.600, 68.000], ["M9", 1112.600, 72.000], ["M9", 1112.600, 76.000], ["M9", 1112.600, 110.000], ["M9", 1112.600, 114.000], ["M9", 1112.600, 118.000], ["M9", 1112.600, 122.000], ["M9", 1112.600, 126.000], ["M9", 1112.600, 160.000], ["M9", 1112.600, 164.000], ["M9", 1112.600, 168.000], ["M9", 1112.600, 172.000], ["M9", 1112.600, 176.000], ["M9", 1112.600, 210.000], ["M9", 1112.600, 214.000], ["M9", 1112.600, 218.000], ["M9", 1112.600, 222.000], ["M9", 1112.600, 226.000], ["M9", 1162.600, 10.000], ["M9", 1162.600, 14.000], ["M9", 1162.600, 18.000], ["M9", 1162.600, 22.000], ["M9", 1162.600, 26.000], ["M9", 1162.600, 60.000], ["M9", 1162.600, 64.000], ["M9", 1162.600, 68.000], ["M9", 1162.600, 72.000], ["M9", 1162.600, 76.000], ["M9", 1162.600, 110.000], ["M9", 1162.600, 114.000], ["M9", 1162.600, 118.000], ["M9", 1162.600, 122.000], ["M9", 1162.600, 126.000], ["M9", 1162.600, 160.000], ["M9", 1162.600, 164.000], ["M9", 1162.600, 168.000], ["M9", 1162.600, 172.000], ["M9", 1162.600, 176.000], ["M9", 1162.600, 210.000], ["M9", 1162.600, 214.000], ["M9", 1162.600, 218.000], ["M9", 1162.600, 222.000], ["M9", 1162.600, 226.000], ["M9", 1212.600, 10.000], ["M9", 1212.600, 14.000], ["M9", 1212.600, 18.000], ["M9", 1212.600, 22.000], ["M9", 1212.600, 26.000], ["M9", 1212.600, 60.000], ["M9", 1212.600, 64.000], ["M9", 1212.600, 68.000], ["M9", 1212.600, 72.000], ["M9", 1212.600, 76.000], ["M9", 1212.600, 110.000], ["M9", 1212.600, 114.000], ["M9", 1212.600, 118.000], ["M9", 1212.600, 122.000], ["M9", 1212.600, 126.000], ["M9", 1212.600, 160.000], ["M9", 1212.600, 164.000], ["M9", 1212.600, 168.000], ["M9", 1212.600, 172.000], ["M9", 1212.600, 176.000], ["M9", 1212.600, 210.000], ["M9", 1212.600, 214.000], ["M9", 1212.600, 218.000], ["M9", 1212.600, 222.000], ["M9", 1212.600, 226.000], ["M9", 1262.600, 10.000], ["M9", 1262.600, 14.000], ["M9", 1262.600, 18.000], ["M9", 1262.600, 22.000], ["M9", 1262.600, 26.000], ["M9", 1262.600, 60.000], ["M9", 1262.600, 64.000], ["M9", 1262.600, 68.000], ["M9", 1262.600, 72.000], ["M9", 1262.600, 76.000], ["M9", 1262.600, 110.000], ["M9", 1262.600, 114.000], ["M9", 1262.600, 118.000], ["M9", 1262.600, 122.000], ["M9", 1262.600, 126.000], ["M9", 1262.600, 160.000], ["M9", 1262.600, 164.000], ["M9", 1262.600, 168.000], ["M9", 1262.600, 172.000], ["M9", 1262.600, 176.000], ["M9", 1262.600, 210.000], ["M9", 1262.600, 214.000], ["M9", 1262.600, 218.000], ["M9", 1262.600, 222.000], ["M9", 1262.600, 226.000], ["M9", 1312.600, 10.000], ["M9", 1312.600, 14.000], ["M9", 1312.600, 18.000], ["M9", 1312.600, 22.000], ["M9", 1312.600, 26.000], ["M9", 1312.600, 60.000], ["M9", 1312.600, 64.000], ["M9", 1312.600, 68.000], ["M9", 1312.600, 72.000], ["M9", 1312.600, 76.000], ["M9", 1312.600, 110.000], ["M9", 1312.600, 114.000], ["M9", 1312.600, 118.000], ["M9", 1312.600, 122.000], ["M9", 1312.600, 126.000], ["M9", 1312.600, 160.000], ["M9", 1312.600, 164.000], ["M9", 1312.600, 168.000], ["M9", 1312.600, 172.000], ["M9", 1312.600, 176.000], ["M9", 1312.600, 210.000], ["M9", 1312.600, 214.000], ["M9", 1312.600, 218.000], ["M9", 1312.600, 222.000], ["M9", 1312.600, 226.000], ["M9", 1362.600, 10.000], ["M9", 1362.600, 14.000], ["M9", 1362.600, 18.000], ["M9", 1362.600, 22.000], ["M9", 1362.600, 26.000], ["M9", 1362.600, 60.000], ["M9", 1362.600, 64.000], ["M9", 1362.600, 68.000], ["M9", 1362.600, 72.000], ["M9", 1362.600, 76.000], ["M9", 1362.600, 110.000], ["M9", 1362.600, 114.000], ["M9", 1362.600, 118.000], ["M9", 1362.600, 122.000], ["M9", 1362.600, 126.000], ["M9", 1362.600, 160.000], ["M9", 1362.600, 164.000], ["M9", 1362.600, 168.000], ["M9", 1362.600, 172.000], ["M9", 1362.600, 176.000], ["M9", 1362.600, 210.000], ["M9", 1362.600, 214.000], ["M9", 1362.600, 218.000], ["M9", 1362.600, 222.000], ["M9", 1362.600, 226.000], ["M9", 1412.600, 10.000], ["M9", 1412.600, 14.000], ["M9", 1412.600, 18.000], ["M9", 1412.600, 22.000], ["M9", 1412.600, 26.000], ["M9", 1412.600, 60.000], ["M9", 1412.600, 64.000], ["M9", 1412.600, 68.000], ["M9", 1412.600, 72.000], ["M9", 1412.600, 76.000], ["M9", 1412.600, 110.000], ["M9", 1412.600, 114.000], ["M9", 1412.600, 118.000], ["M9", 1412.600, 122.000], ["M9", 1412.600, 126.000], ["M9", 1412.600, 160.000], ["M9", 1412.600, 164.000], ["M9", 1412.600, 168.000], ["M9", 1412.600, 172.000], ["M9", 1412.600, 176.000], ["M9", 1412.600, 210.000], ["M9", 1412.600, 214.000], ["M9", 1412.600, 218.000], ["M9", 1412.600, 222.000], ["M9", 1412.600, 226.000], ["M9", 1462.600, 10.000], ["M9", 1462.600, 14.000], ["M9", 1462.600, 18.000], ["M9", 1462.600, 22.000], ["M9", 1462.600, 26.000], ["M9", 1462.600, 60.000], ["M9", 1462.600, 64.000], ["M9", 1462.600, 68.000], ["M9", 1462.600, 72.000], ["M9", 1462.600, 76.000], ["M9", 1462.600, 110.000], ["M9", 1462.600, 114.000], ["M9", 1462.600, 118.000], ["M9", 1462.600, 122.000], ["M9", 1462.600, 126.000], ["M9", 1462.600, 160.000], ["M9", 1462.600, 164.000], ["M9", 1462.600, 168.000], ["M9", 1462.600, 172.000], ["M9", 1462.600, 176.000], ["M9", 1462.600, 210.000], ["M9", 1462.600, 214.000], ["M9", 1462.600, 218.000], ["M9", 1462.600, 222.000], ["M9", 1462.600, 226.000]]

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

[[timing.offset]]
name = ["u_objin_inlet.pin_*", "u_position_inlet.pin_*", "amp_slice_*"]
reason = "the stream inputs' pin registers are clocked 20 to 100 ps ahead of the mean flop on branches of their own, so that their inputs meet hold without delay cells; with the mean's clock the 0 to 330 ps input budget and the derate on a 900 ps tree left no window at the slow and the fast corner together"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = [
  "objin_tlast", "pos_data[18]", "pos_data[19]", "pos_data[20]",
  "pos_data[21]", "pos_data[22]", "pos_data[23]", "pos_data[24]",
  "pos_data[25]", "pos_data[26]", "pos_data[27]", "pos_data[28]",
  "pos_data[29]", "pos_data[30]", "pos_data[31]", "reg_addr[0]",
  "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "ignored by the specification: objin_tlast is not used by the engine and reg_addr bits 1:0 are ignored (Dhanbad-PRE interface specification, Ports); a position word uses bits 17:0 (engine specification, Positions and step factors); every register holds 16 bits or fewer (interface specification, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.done"]
reason = "the access request level into clk and the done level back into reg_clk, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.request_we"]
reason = "registered on reg_clk and held while the request is high; the core reads them only while the synchronized request is high and done is low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "written on clk before done rises and held until the request falls; reg_rdata takes it on reg_clk once the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through the hub's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["hub_rst_n", "spectral_rst_n", "tile_rst_n", "u_objin_inlet.in_ready", "u_objin_inlet.take_q", "u_position_inlet.in_ready", "u_position_inlet.take_q"]
modes = ["func"]
reason = "only through the reset synchronizer's test bypass, which passes the pin when test_mode is high; test_mode is held low in this mode, where these registers take the synchronizer's second stage"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_core_reset.stage1", "u_reg_port.u_core_reset.stage2", "u_reg_port.u_reg_reset.stage1", "u_reg_port.u_reg_reset.stage2"]
modes = ["func"]
reason = "the register port's reset pin, released through a two-flop synchronizer in each of clk and reg_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, which reaches the partitions' scan inputs only; scan_en is held low in this mode, so no register takes it"
