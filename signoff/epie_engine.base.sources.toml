# Bumps of the base outline (236 um tall), written by
# scripts/bump_sources.py --width 1506.384 --height 236.0
power.sources.VSS = [["M9", 10.000, 10.000], ["M9", 10.000, 14.000], ["M9", 10.000, 18.000], ["M9", 10.000, 22.000], ["M9", 10.000, 26.000], ["M9", 10.000, 60.000], ["M9", 10.000, 64.000], ["M9", 10.000, 68.000], ["M9", 10.000, 72.000], ["M9", 10.000, 76.000], ["M9", 10.000, 110.000], ["M9", 10.000, 114.000], ["M9", 10.000, 118.000], ["M9", 10.000, 122.000], ["M9", 10.000, 126.000], ["M9", 10.000, 160.000], ["M9", 10.000, 164.000], ["M9", 10.000, 168.000], ["M9", 10.000, 172.000], ["M9", 10.000, 176.000], ["M9", 10.000, 210.000], ["M9", 10.000, 214.000], ["M9", 10.000, 218.000], ["M9", 10.000, 222.000], ["M9", 10.000, 226.000], ["M9", 60.000, 10.000], ["M9", 60.000, 14.000], ["M9", 60.000, 18.000], ["M9", 60.000, 22.000], ["M9", 60.000, 26.000], ["M9", 60.000, 60.000], ["M9", 60.000, 64.000], ["M9", 60.000, 68.000], ["M9", 60.000, 72.000], ["M9", 60.000, 76.000], ["M9", 60.000, 110.000], ["M9", 60.000, 114.000], ["M9", 60.000, 118.000], ["M9", 60.000, 122.000], ["M9", 60.000, 126.000], ["M9", 60.000, 160.000], ["M9", 60.000, 164.000], ["M9", 60.000, 168.000], ["M9", 60.000, 172.000], ["M9", 60.000, 176.000], ["M9", 60.000, 210.000], ["M9", 60.000, 214.000], ["M9", 60.000, 218.000], ["M9", 60.000, 222.000], ["M9", 60.000, 226.000], ["M9", 110.000, 10.000], ["M9", 110.000, 14.000], ["M9", 110.000, 18.000], ["M9", 110.000, 22.000], ["M9", 110.000, 26.000], ["M9", 110.000, 60.000], ["M9", 110.000, 64.000], ["M9", 110.000, 68.000], ["M9", 110.000, 72.000], ["M9", 110.000, 76.000], ["M9", 110.000, 110.000], ["M9", 110.000, 114.000], ["M9", 110.000, 118.000], ["M9", 110.000, 122.000], ["M9", 110.000, 126.000], ["M9", 110.000, 160.000], ["M9", 110.000, 164.000], ["M9", 110.000, 168.000], ["M9", 110.000, 172.000], ["M9", 110.000, 176.000], ["M9", 110.000, 210.000], ["M9", 110.000, 214.000], ["M9", 110.000, 218.000], ["M9", 110.000, 222.000], ["M9", 110.000, 226.000], ["M9", 160.000, 10.000], ["M9", 160.000, 14.000], ["M9", 160.000, 18.000], ["M9", 160.000, 22.000], ["M9", 160.000, 26.000], ["M9", 160.000, 60.000], ["M9", 160.000, 64.000], ["M9", 160.000, 68.000], ["M9", 160.000, 72.000], ["M9", 160.000, 76.000], ["M9", 160.000, 110.000], ["M9", 160.000, 114.000], ["M9", 160.000, 118.000], ["M9", 160.000, 122.000], ["M9", 160.000, 126.000], ["M9", 160.000, 160.000], ["M9", 160.000, 164.000], ["M9", 160.000, 168.000], ["M9", 160.000, 172.000], ["M9", 160.000, 176.000], ["M9", 160.000, 210.000], ["M9", 160.000, 214.000], ["M9", 160.000, 218.000], ["M9", 160.000, 222.000], ["M9", 160.000, 226.000], ["M9", 210.000, 10.000], ["M9", 210.000, 14.000], ["M9", 210.000, 18.000], ["M9", 210.000, 22.000], ["M9", 210.000, 26.000], ["M9", 210.000, 60.000], ["M9", 210.000, 64.000], ["M9", 210.000, 68.000], ["M9", 210.000, 72.000], ["M9", 210.000, 76.000], ["M9", 210.000, 110.000], ["M9", 210.000, 114.000], ["M9", 210.000, 118.000], ["M9", 210.000, 122.000], ["M9", 210.000, 126.000], ["M9", 210.000, 160.000], ["M9", 210.000, 164.000], ["M9", 210.000, 168.000], ["M9", 210.000, 172.000], ["M9", 210.000, 176.000], ["M9", 210.000, 210.000], ["M9", 210.000, 214.000], ["M9", 210.000, 218.000], ["M9", 210.000, 222.000], ["M9", 210.000, 226.000], ["M9", 260.000, 10.000], ["M9", 260.000, 14.000], ["M9", 260.000, 18.000], ["M9", 260.000, 22.000], ["M9", 260.000, 26.000], ["M9", 260.000, 60.000], ["M9", 260.000, 64.000], ["M9", 260.000, 68.000], ["M9", 260.000, 72.000], ["M9", 260.000, 76.000], ["M9", 260.000, 110.000], ["M9", 260.000, 114.000], ["M9", 260.000, 118.000], ["M9", 260.000, 122.000], ["M9", 260.000, 126.000], ["M9", 260.000, 160.000], ["M9", 260.000, 164.000], ["M9", 260.000, 168.000], ["M9", 260.000, 172.000], ["M9", 260.000, 176.000], ["M9", 260.000, 210.000], ["M9", 260.000, 214.000], ["M9", 260.000, 218.000], ["M9", 260.000, 222.000], ["M9", 260.000, 226.000], ["M9", 310.000, 10.000], ["M9", 310.000, 14.000], ["M9", 310.000, 18.000], ["M9", 310.000, 22.000], ["M9", 310.000, 26.000], ["M9", 310.000, 60.000], ["M9", 310.000, 64.000], ["M9", 310.000, 68.000], ["M9", 310.000, 72.000], ["M9", 310.000, 76.000], ["M9", 310.000, 110.000], ["M9", 310.000, 114.000], ["M9", 310.000, 118.000], ["M9", 310.000, 122.000], ["M9", 310.000, 126.000], ["M9", 310.000, 160.000], ["M9", 310.000, 164.000], ["M9", 310.000, 168.000], ["M9", 310.000, 172.000], ["M9", 310.000, 176.000], ["M9", 310.000, 210.000], ["M9", 310.000, 214.000], ["M9", 310.000, 218.000], ["M9", 310.000, 222.000], ["M9", 310.000, 226.000], ["M9", 360.000, 10.000], ["M9", 360.000, 14.000], ["M9", 360.000, 18.000], ["M9", 360.000, 22.000], ["M9", 360.000, 26.000], ["M9", 360.000, 60.000], ["M9", 360.000, 64.000], ["M9", 360.000, 68.000], ["M9", 360.000, 72.000], ["M9", 360.000, 76.000], ["M9", 360.000, 110.000], ["M9", 360.000, 114.000], ["M9", 360.000, 118.000], ["M9", 360.000, 122.000], ["M9", 360.000, 126.000], ["M9", 360.000, 160.000], ["M9", 360.000, 164.000], ["M9", 360.000, 168.000], ["M9", 360.000, 172.000], ["M9", 360.000, 176.000], ["M9", 360.000, 210.000], ["M9", 360.000, 214.000], ["M9", 360.000, 218.000], ["M9", 360.000, 222.000], ["M9", 360.000, 226.000], ["M9", 410.000, 10.000], ["M9", 410.000, 14.000], ["M9", 410.000, 18.000], ["M9", 410.000, 22.000], ["M9", 410.000, 26.000], ["M9", 410.000, 60.000], ["M9", 410.000, 64.000], ["M9", 410.000, 68.000], ["M9", 410.000, 72.000], ["M9", 410.000, 76.000], ["M9", 410.000, 110.000], ["M9", 410.000, 114.000], ["M9", 410.000, 118.000], ["M9", 410.000, 122.000], ["M9", 410.000, 126.000], ["M9", 410.000, 160.000], ["M9", 410.000, 164.000], ["M9", 410.000, 168.000], ["M9", 410.000, 172.000], ["M9", 410.000, 176.000], ["M9", 410.000, 210.000], ["M9", 410.000, 214.000], ["M9", 410.000, 218.000], ["M9", 410.000, 222.000], ["M9", 410.000, 226.000], ["M9", 460.000, 10.000], ["M9", 460.000, 14.000], ["M9", 460.000, 18.000], ["M9", 460.000, 22.000], ["M9", 460.000, 26.000], ["M9", 460.000, 60.000], ["M9", 460.000, 64.000], ["M9", 460.000, 68.000], ["M9", 460.000, 72.000], ["M9", 460.000, 76.000], ["M9", 460.000, 110.000], ["M9", 460.000, 114.000], ["M9", 460.000, 118.000], ["M9", 460.000, 122.000], ["M9", 460.000, 126.000], ["M9", 460.000, 160.000], ["M9", 460.000, 164.000], ["M9", 460.000, 168.000], ["M9", 460.000, 172.000], ["M9", 460.000, 176.000], ["M9", 460.000, 210.000], ["M9", 460.000, 214.000], ["M9", 460.000, 218.000], ["M9", 460.000, 222.000], ["M9", 460.000, 226.000], ["M9", 510.000, 10.000], ["M9", 510.000, 14.000], ["M9", 510.000, 18.000], ["M9", 510.000, 22.000], ["M9", 510.000, 26.000], ["M9", 510.000, 60.000], ["M9", 510.000, 64.000], ["M9", 510.000, 68.000], ["M9", 510.000, 72.000], ["M9", 510.000, 76.000], ["M9", 510.000, 110.000], ["M9", 510.000, 114.000], ["M9", 510.000, 118.000], ["M9", 510.000, 122.000], ["M9", 510.000, 126.000], ["M9", 510.000, 160.000], ["M9", 510.000, 164.000], ["M9", 510.000, 168.000], ["M9", 510.000, 172.000], ["M9", 510.000, 176.000], ["M9", 510.000, 210.000], ["M9", 510.000, 214.000], ["M9", 510.000, 218.000], ["M9", 510.000, 222.000], ["M9", 510.000, 226.000], ["M9", 560.000, 10.000], ["M9", 560.000, 14.000], ["M9", 560.000, 18.000], ["M9", 560.000, 22.000], ["M9", 560.000, 26.000], ["M9", 560.000, 60.000], ["M9", 560.000, 64.000], ["M9", 560.000, 68.000], ["M9", 560.000, 72.000], ["M9", 560.000, 76.000], ["M9", 560.000, 110.000], ["M9", 560.000, 114.000], ["M9", 560.000, 118.000], ["M9", 560.000, 122.000], ["M9", 560.000, 126.000], ["M9", 560.000, 160.000], ["M9", 560.000, 164.000], ["M9", 560.000, 168.000], ["M9", 560.000, 172.000], ["M9", 560.000, 176.000], ["M9", 560.000, 210.000], ["M9", 560.000, 214.000], ["M9", 560.000, 218.000], ["M9", 560.000, 222.000], ["M9", 560.000, 226.000], ["M9", 610.000, 10.000], ["M9", 610.000, 14.000], ["M9", 610.000, 18.000], ["M9", 610.000, 22.000], ["M9", 610.000, 26.000], ["M9", 610.000, 60.000], ["M9", 610.000, 64.000], ["M9", 610.000, 68.000], ["M9", 610.000, 72.000], ["M9", 610.000, 76.000], ["M9", 610.000, 110.000], ["M9", 610.000, 114.000], ["M9", 610.000, 118.000], ["M9", 610.000, 122.000], ["M9", 610.000, 126.000], ["M9", 610.000, 160.000], ["M9", 610.000, 164.000], ["M9", 610.000, 168.000], ["M9", 610.000, 172.000], ["M9", 610.000, 176.000], ["M9", 610.000, 210.000], ["M9", 610.000, 214.000], ["M9", 610.000, 218.000], ["M9", 610.000, 222.000], ["M9", 610.000, 226.000], ["M9", 660.000, 10.000], ["M9", 660.000, 14.000], ["M9", 660.000, 18.000], ["M9", 660.000, 22.000], ["M9", 660.000, 26.000], ["M9", 660.000, 60.000], ["M9", 660.000, 64.000], ["M9", 660.000, 68.000], ["M9", 660.000, 72.000], ["M9", 660.000, 76.000], ["M9", 660.000, 110.000], ["M9", 660.000, 114.000], ["M9", 660.000, 118.000], ["M9", 660.000, 122.000], ["M9", 660.000, 126.000], ["M9", 660.000, 160.000], ["M9", 660.000, 164.000], ["M9", 660.000, 168.000], ["M9", 660.000, 172.000], ["M9", 660.000, 176.000], ["M9", 660.000, 210.000], ["M9", 660.000, 214.000], ["M9", 660.000, 218.000], ["M9", 660.000, 222.000], ["M9", 660.000, 226.000], ["M9", 710.000, 10.000], ["M9", 710.000, 14.000], ["M9", 710.000, 18.000], ["M9", 710.000, 22.000], ["M9", 710.000, 26.000], ["M9", 710.000, 60.000], ["M9", 710.000, 64.000], ["M9", 710.000, 68.000], ["M9", 710.000, 72.000], ["M9", 710.000, 76.000], ["M9", 710.000, 110.000], ["M9", 710.000, 114.000], ["M9", 710.000, 118.000], ["M9", 710.000, 122.000], ["M9", 710.000, 126.000], ["M9", 710.000, 160.000], ["M9", 710.000, 164.000], ["M9", 710.000, 168.000], ["M9", 710.000, 172.000], ["M9", 710.000, 176.000], ["M9", 710.000, 210.000], ["M9", 710.000, 214.000], ["M9", 710.000, 218.000], ["M9", 710.000, 222.000], ["M9", 710.000, 226.000], ["M9", 760.000, 10.000], ["M9", 760.000, 14.000], ["M9", 760.000, 18.000], ["M9", 760.000, 22.000], ["M9", 760.000, 26.000], ["M9", 760.000, 60.000], ["M9", 760.000, 64.000], ["M9", 760.000, 68.000], ["M9", 760.000, 72.000], ["M9", 760.000, 76.000], ["M9", 760.000, 110.000], ["M9", 760.000, 114.000], ["M9", 760.000, 118.000], ["M9", 760.000, 122.000], ["M9", 760.000, 126.000], ["M9", 760.000, 160.000], ["M9", 760.000, 164.000], ["M9", 760.000, 168.000], ["M9", 760.000, 172.000], ["M9", 760.000, 176.000], ["M9", 760.000, 210.000], ["M9", 760.000, 214.000], ["M9", 760.000, 218.000], ["M9", 760.000, 222.000], ["M9", 760.000, 226.000], ["M9", 810.000, 10.000], ["M9", 810.000, 14.000], ["M9", 810.000, 18.000], ["M9", 810.000, 22.000], ["M9", 810.000, 26.000], ["M9", 810.000, 60.000], ["M9", 810.000, 64.000], ["M9", 810.000, 68.000], ["M9", 810.000, 72.000], ["M9", 810.000, 76.000], ["M9", 810.000, 110.000], ["M9", 810.000, 114.000], ["M9", 810.000, 118.000], ["M9", 810.000, 122.000], ["M9", 810.000, 126.000], ["M9", 810.000, 160.000], ["M9", 810.000, 164.000], ["M9", 810.000, 168.000], ["M9", 810.000, 172.000], ["M9", 810.000, 176.000], ["M9", 810.000, 210.000], ["M9", 810.000, 214.000], ["M9", 810.000, 218.000], ["M9", 810.000, 222.000], ["M9", 810.000, 226.000], ["M9", 860.000, 10.000], ["M9", 860.000, 14.000], ["M9", 860.000, 18.000], ["M9", 860.000, 22.000], ["M9", 860.000, 26.000], ["M9", 860.000, 60.000], ["M9", 860.000, 64.000], ["M9", 860.000, 68.000], ["M9", 860.000, 72.000], ["M9", 860.000, 76.000], ["M9", 860.000, 110.000], ["M9", 860.000, 114.000], ["M9", 860.000, 118.000], ["M9", 860.000, 122.000], ["M9", 860.000, 126.000], ["M9", 860.000, 160.000], ["M9", 860.000, 164.000], ["M9", 860.000, 168.000], ["M9", 860.000, 172.000], ["M9", 860.000, 176.000], ["M9", 860.000, 210.000], ["M9", 860.000, 214.000], ["M9", 860.000, 218.000], ["M9", 860.000, 222.000], ["M9", 860.000, 226.000], ["M9", 910.000, 10.000], ["M9", 910.000, 14.000], ["M9", 910.000, 18.000], ["M9", 910.000, 22.000], ["M9", 910.000, 26.000], ["M9", 910.000, 60.000], ["M9", 910.000, 64.000], ["M9", 910.000, 68.000], ["M9", 910.000, 72.000], ["M9", 910.000, 76.000], ["M9", 910.000, 110.000], ["M9", 910.000, 114.000], ["M9", 910.000, 118.000], ["M9", 910.000, 122.000], ["M9", 910.000, 126.000], ["M9", 910.000, 160.000], ["M9", 910.000, 164.000], ["M9", 910.000, 168.000], ["M9", 910.000, 172.000], ["M9", 910.000, 176.000], ["M9", 910.000, 210.000], ["M9", 910.000, 214.000], ["M9", 910.000, 218.000], ["M9", 910.000, 222.000], ["M9", 910.000, 226.000], ["M9", 960.000, 10.000], ["M9", 960.000, 14.000], ["M9", 960.000, 18.000], ["M9", 960.000, 22.000], ["M9", 960.000, 26.000], ["M9", 960.000, 60.000], ["M9", 960.000, 64.000], ["M9", 960.000, 68.000], ["M9", 960.000, 72.000], ["M9", 960.000, 76.000], ["M9", 960.000, 110.000], ["M9", 960.000, 114.000], ["M9", 960.000, 118.000], ["M9", 960.000, 122.000], ["M9", 960.000, 126.000], ["M9", 960.000, 160.000], ["M9", 960.000, 164.000], ["M9", 960.000, 168.000], ["M9", 960.000, 172.000], ["M9", 960.000, 176.000], ["M9", 960.000, 210.000], ["M9", 960.000, 214.000], ["M9", 960.000, 218.000], ["M9", 960.000, 222.000], ["M9", 960.000, 226.000], ["M9", 1010.000, 10.000], ["M9", 1010.000, 14.000], ["M9", 1010.000, 18.000], ["M9", 1010.000, 22.000], ["M9", 1010.000, 26.000], ["M9", 1010.000, 60.000], ["M9", 1010.000, 64.000], ["M9", 1010.000, 68.000], ["M9", 1010.000, 72.000], ["M9", 1010.000, 76.000], ["M9", 1010.000, 110.000], ["M9", 1010.000, 114.000], ["M9", 1010.000, 118.000], ["M9", 1010.000, 122.000], ["M9", 1010.000, 126.000], ["M9", 1010.000, 160.000], ["M9", 1010.000, 164.000], ["M9", 1010.000, 168.000], ["M9", 1010.000, 172.000], ["M9", 1010.000, 176.000], ["M9", 1010.000, 210.000], ["M9", 1010.000, 214.000], ["M9", 1010.000, 218.000], ["M9", 1010.000, 222.000], ["M9", 1010.000, 226.000], ["M9", 1060.000, 10.000], ["M9", 1060.000, 14.000], ["M9", 1060.000, 18.000], ["M9", 1060.000, 22.000], ["M9", 1060.000, 26.000], ["M9", 1060.000, 60.000], ["M9", 1060.000, 64.000], ["M9", 1060.000, 68.000], ["M9", 1060.000, 72.000], ["M9", 1060.000, 76.000], ["M9", 1060.000, 110.000], ["M9", 1060.000, 114.000], ["M9", 1060.000, 118.000], ["M9", 1060.000, 122.000], ["M9", 1060.000, 126.000], ["M9", 1060.000, 160.000], ["M9", 1060.000, 164.000], ["M9", 1060.000, 168.000], ["M9", 1060.000, 172.000], ["M9", 1060.000, 176.000], ["M9", 1060.000, 210.000], ["M9", 1060.000, 214.000], ["M9", 1060.000, 218.000], ["M9", 1060.000, 222.000], ["M9", 1060.000, 226.000], ["M9", 1110.000, 10.000], ["M9", 1110.000, 14.000], ["M9", 1110.000, 18.000], ["M9", 1110.000, 22.000], ["M9", 1110.000, 26.000], ["M9", 1110.000, 60.000], ["M9", 1110.000, 64.000], ["M9", 1110.000, 68.000], ["M9", 1110.000, 72.000], ["M9", 1110.000, 76.000], ["M9", 1110.000, 110.000], ["M9", 1110.000, 114.000], ["M9", 1110.000, 118.000], ["M9", 1110.000, 122.000], ["M9", 1110.000, 126.000], ["M9", 1110.000, 160.000], ["M9", 1110.000, 164.000], ["M9", 1110.000, 168.000], ["M9", 1110.000, 172.000], ["M9", 1110.000, 176.000], ["M9", 1110.000, 210.000], ["M9", 1110.000, 214.000], ["M9", 1110.000, 218.000], ["M9", 1110.000, 222.000], ["M9", 1110.000, 226.000], ["M9", 1160.000, 10.000], ["M9", 1160.000, 14.000], ["M9", 1160.000, 18.000], ["M9", 1160.000, 22.000], ["M9", 1160.000, 26.000], ["M9", 1160.000, 60.000], ["M9", 1160.000, 64.000], ["M9", 1160.000, 68.000], ["M9", 1160.000, 72.000], ["M9", 1160.000, 76.000], ["M9", 1160.000, 110.000], ["M9", 1160.000, 114.000], ["M9", 1160.000, 118.000], ["M9", 1160.000, 122.000], ["M9", 1160.000, 126.000], ["M9", 1160.000, 160.000], ["M9", 1160.000, 164.000], ["M9", 1160.000, 168.000], ["M9", 1160.000, 172.000], ["M9", 1160.000, 176.000], ["M9", 1160.000, 210.000], ["M9", 1160.000, 214.000], ["M9", 1160.000, 218.000], ["M9", 1160.000, 222.000], ["M9", 1160.000, 226.000], ["M9", 1210.000, 10.000], ["M9", 1210.000, 14.000], ["M9", 1210.000, 18.000], ["M9", 1210.000, 22.000], ["M9", 1210.000, 26.000], ["M9", 1210.000, 60.000], ["M9", 1210.000, 64.000], ["M9", 1210.000, 68.000], ["M9", 1210.000, 72.000], ["M9", 1210.000, 76.000], ["M9", 1210.000, 110.000], ["M9", 1210.000, 114.000], ["M9", 1210.000, 118.000], ["M9", 1210.000, 122.000], ["M9", 1210.000, 126.000], ["M9", 1210.000, 160.000], ["M9", 1210.000, 164.000], ["M9", 1210.000, 168.000], ["M9", 1210.000, 172.000], ["M9", 1210.000, 176.000], ["M9", 1210.000, 210.000], ["M9", 1210.000, 214.000], ["M9", 1210.000, 218.000], ["M9", 1210.000, 222.000], ["M9", 1210.000, 226.000], ["M9", 1260.000, 10.000], ["M9", 1260.000, 14.000], ["M9", 1260.000, 18.000], ["M9", 1260.000, 22.000], ["M9", 1260.000, 26.000], ["M9", 1260.000, 60.000], ["M9", 1260.000, 64.000], ["M9", 1260.000, 68.000], ["M9", 1260.000, 72.000], ["M9", 1260.000, 76.000], ["M9", 1260.000, 110.000], ["M9", 1260.000, 114.000], ["M9", 1260.000, 118.000], ["M9", 1260.000, 122.000], ["M9", 1260.000, 126.000], ["M9", 1260.000, 160.000], ["M9", 1260.000, 164.000], ["M9", 1260.000, 168.000], ["M9", 1260.000, 172.000], ["M9", 1260.000, 176.000], ["M9", 1260.000, 210.000], ["M9", 1260.000, 214.000], ["M9", 1260.000, 218.000], ["M9", 1260.000, 222.000], ["M9", 1260.000, 226.000], ["M9", 1310.000, 10.000], ["M9", 1310.000, 14.000], ["M9", 1310.000, 18.000], ["M9", 1310.000, 22.000], ["M9", 1310.000, 26.000], ["M9", 1310.000, 60.000], ["M9", 1310.000, 64.000], ["M9", 1310.000, 68.000], ["M9", 1310.000, 72.000], ["M9", 1310.000, 76.000], ["M9", 1310.000, 110.000], ["M9", 1310.000, 114.000], ["M9", 1310.000, 118.000], ["M9", 1310.000, 122.000], ["M9", 1310.000, 126.000], ["M9", 1310.000, 160.000], ["M9", 1310.000, 164.000], ["M9", 1310.000, 168.000], ["M9", 1310.000, 172.000], ["M9", 1310.000, 176.000], ["M9", 1310.000, 210.000], ["M9", 1310.000, 214.000], ["M9", 1310.000, 218.000], ["M9", 1310.000, 222.000], ["M9", 1310.000, 226.000], ["M9", 1360.000, 10.000], ["M9", 1360.000, 14.000], ["M9", 1360.000, 18.000], ["M9", 1360.000, 22.000], ["M9", 1360.000, 26.000], ["M9", 1360.000, 60.000], ["M9", 1360.000, 64.000], ["M9", 1360.000, 68.000], ["M9", 1360.000, 72.000], ["M9", 1360.000, 76.000], ["M9", 1360.000, 110.000], ["M9", 1360.000, 114.000], ["M9", 1360.000, 118.000], ["M9", 1360.000, 122.000], ["M9", 1360.000, 126.000], ["M9", 1360.000, 160.000], ["M9", 1360.000, 164.000], ["M9", 1360.000, 168.000], ["M9", 1360.000, 172.000], ["M9", 1360.000, 176.000], ["M9", 1360.000, 210.000], ["M9", 1360.000, 214.000], ["M9", 1360.000, 218.000], ["M9", 1360.000, 222.000], ["M9", 1360.000, 226.000], ["M9", 1410.000, 10.000], ["M9", 1410.000, 14.000], ["M9", 1410.000, 18.000], ["M9", 1410.000, 22.000], ["M9", 1410.000, 26.000], ["M9", 1410.000, 60.000], ["M9", 1410.000, 64.000], ["M9", 1410.000, 68.000], ["M9", 1410.000, 72.000], ["M9", 1410.000, 76.000], ["M9", 1410.000, 110.000], ["M9", 1410.000, 114.000], ["M9", 1410.000, 118.000], ["M9", 1410.000, 122.000], ["M9", 1410.000, 126.000], ["M9", 1410.000, 160.000], ["M9", 1410.000, 164.000], ["M9", 1410.000, 168.000], ["M9", 1410.000, 172.000], ["M9", 1410.000, 176.000], ["M9", 1410.000, 210.000], ["M9", 1410.000, 214.000], ["M9", 1410.000, 218.000], ["M9", 1410.000, 222.000], ["M9", 1410.000, 226.000], ["M9", 1460.000, 10.000], ["M9", 1460.000, 14.000], ["M9", 1460.000, 18.000], ["M9", 1460.000, 22.000], ["M9", 1460.000, 26.000], ["M9", 1460.000, 60.000], ["M9", 1460.000, 64.000], ["M9", 1460.000, 68.000], ["M9", 1460.000, 72.000], ["M9", 1460.000, 76.000], ["M9", 1460.000, 110.000], ["M9", 1460.000, 114.000], ["M9", 1460.000, 118.000], ["M9", 1460.000, 122.000], ["M9", 1460.000, 126.000], ["M9", 1460.000, 160.000], ["M9", 1460.000, 164.000], ["M9", 1460.000, 168.000], ["M9", 1460.000, 172.000], ["M9", 1460.000, 176.000], ["M9", 1460.000, 210.000], ["M9", 1460.000, 214.000], ["M9", 1460.000, 218.000], ["M9", 1460.000, 222.000], ["M9", 1460.000, 226.000]]
power.sources.VDD = [["M9", 12.600, 10.000], ["M9", 12.600, 14.000], ["M9", 12.600, 18.000], ["M9", 12.600, 22.000], ["M9", 12.600, 26.000], ["M9", 12.600, 60.000], ["M9", 12.600, 64.000], ["M9", 12.600, 68.000], ["M9", 12.600, 72.000], ["M9", 12.600, 76.000], ["M9", 12.600, 110.000], ["M9", 12.600, 114.000], ["M9", 12.600, 118.000], ["M9", 12.600, 122.000], ["M9", 12.600, 126.000], ["M9", 12.600, 160.000], ["M9", 12.600, 164.000], ["M9", 12.600, 168.000], ["M9", 12.600, 172.000], ["M9", 12.600, 176.000], ["M9", 12.600, 210.000], ["M9", 12.600, 214.000], ["M9", 12.600, 218.000], ["M9", 12.600, 222.000], ["M9", 12.600, 226.000], ["M9", 62.600, 10.000], ["M9", 62.600, 14.000], ["M9", 62.600, 18.000], ["M9", 62.600, 22.000], ["M9", 62.600, 26.000], ["M9", 62.600, 60.000], ["M9", 62.600, 64.000], ["M9", 62.600, 68.000], ["M9", 62.600, 72.000], ["M9", 62.600, 76.000], ["M9", 62.600, 110.000], ["M9", 62.600, 114.000], ["M9", 62.600, 118.000], ["M9", 62.600, 122.000], ["M9", 62.600, 126.000], ["M9", 62.600, 160.000], ["M9", 62.600, 164.000], ["M9", 62.600, 168.000], ["M9", 62.600, 172.000], ["M9", 62.600, 176.000], ["M9", 62.600, 210.000], ["M9", 62.600, 214.000], ["M9", 62.600, 218.000], ["M9", 62.600, 222.000], ["M9", 62.600, 226.000], ["M9", 112.600, 10.000], ["M9", 112.600, 14.000], ["M9", 112.600, 18.000], ["M9", 112.600, 22.000], ["M9", 112.600, 26.000], ["M9", 112.600, 60.000], ["M9", 112.600, 64.000], ["M9", 112.600, 68.000], ["M9", 112.600, 72.000], ["M9", 112.600, 76.000], ["M9", 112.600, 110.000], ["M9", 112.600, 114.000], ["M9", 112.600, 118.000], ["M9", 112.600, 122.000], ["M9", 112.600, 126.000], ["M9", 112.600, 160.000], ["M9", 112.600, 164.000], ["M9", 112.600, 168.000], ["M9", 112.600, 172.000], ["M9", 112.600, 176.000], ["M9", 112.600, 210.000], ["M9", 112.600, 214.000], ["M9", 112.600, 218.000], ["M9", 112.600, 222.000], ["M9", 112.600, 226.000], ["M9", 162.600, 10.000], ["M9", 162.600, 14.000], ["M9", 162.600, 18.000], ["M9", 162.600, 22.000], ["M9", 162.600, 26.000], ["M9", 162.600, 60.000], ["M9", 162.600, 64.000], ["M9", 162.600, 68.000], ["M9", 162.600, 72.000], ["M9", 162.600, 76.000], ["M9", 162.600, 110.000], ["M9", 162.600, 114.000], ["M9", 162.600, 118.000], ["M9", 162.600, 122.000], ["M9", 162.600, 126.000], ["M9", 162.600, 160.000], ["M9", 162.600, 164.000], ["M9", 162.600, 168.000], ["M9", 162.600, 172.000], ["M9", 162.600, 176.000], ["M9", 162.600, 210.000], ["M9", 162.600, 214.000], ["M9", 162.600, 218.000], ["M9", 162.600, 222.000], ["M9", 162.600, 226.000], ["M9", 212.600, 10.000], ["M9", 212.600, 14.000], ["M9", 212.600, 18.000], ["M9", 212.600, 22.000], ["M9", 212.600, 26.000], ["M9", 212.600, 60.000], ["M9", 212.600, 64.000], ["M9", 212.600, 68.000], ["M9", 212.600, 72.000], ["M9", 212.600, 76.000], ["M9", 212.600, 110.000], ["M9", 212.600, 114.000], ["M9", 212.600, 118.000], ["M9", 212.600, 122.000], ["M9", 212.600, 126.000], ["M9", 212.600, 160.000], ["M9", 212.600, 164.000], ["M9", 212.600, 168.000], ["M9", 212.600, 172.000], ["M9", 212.600, 176.000], ["M9", 212.600, 210.000], ["M9", 212.600, 214.000], ["M9", 212.600, 218.000], ["M9", 212.600, 222.000], ["M9", 212.600, 226.000], ["M9", 262.600, 10.000], ["M9", 262.600, 14.000], ["M9", 262.600, 18.000], ["M9", 262.600, 22.000], ["M9", 262.600, 26.000], ["M9", 262.600, 60.000], ["M9", 262.600, 64.000], ["M9", 262.600, 68.000], ["M9", 262.600, 72.000], ["M9", 262.600, 76.000], ["M9", 262.600, 110.000], ["M9", 262.600, 114.000], ["M9", 262.600, 118.000], ["M9", 262.600, 122.000], ["M9", 262.600, 126.000], ["M9", 262.600, 160.000], ["M9", 262.600, 164.000], ["M9", 262.600, 168.000], ["M9", 262.600, 172.000], ["M9", 262.600, 176.000], ["M9", 262.600, 210.000], ["M9", 262.600, 214.000], ["M9", 262.600, 218.000], ["M9", 262.600, 222.000], ["M9", 262.600, 226.000], ["M9", 312.600, 10.000], ["M9", 312.600, 14.000], ["M9", 312.600, 18.000], ["M9", 312.600, 22.000], ["M9", 312.600, 26.000], ["M9", 312.600, 60.000], ["M9", 312.600, 64.000], ["M9", 312.600, 68.000], ["M9", 312.600, 72.000], ["M9", 312.600, 76.000], ["M9", 312.600, 110.000], ["M9", 312.600, 114.000], ["M9", 312.600, 118.000], ["M9", 312.600, 122.000], ["M9", 312.600, 126.000], ["M9", 312.600, 160.000], ["M9", 312.600, 164.000], ["M9", 312.600, 168.000], ["M9", 312.600, 172.000], ["M9", 312.600, 176.000], ["M9", 312.600, 210.000], ["M9", 312.600, 214.000], ["M9", 312.600, 218.000], ["M9", 312.600, 222.000], ["M9", 312.600, 226.000], ["M9", 362.600, 10.000], ["M9", 362.600, 14.000], ["M9", 362.600, 18.000], ["M9", 362.600, 22.000], ["M9", 362.600, 26.000], ["M9", 362.600, 60.000], ["M9", 362.600, 64.000], ["M9", 362.600, 68.000], ["M9", 362.600, 72.000], ["M9", 362.600, 76.000], ["M9", 362.600, 110.000], ["M9", 362.600, 114.000], ["M9", 362.600, 118.000], ["M9", 362.600, 122.000], ["M9", 362.600, 126.000], ["M9", 362.600, 160.000], ["M9", 362.600, 164.000], ["M9", 362.600, 168.000], ["M9", 362.600, 172.000], ["M9", 362.600, 176.000], ["M9", 362.600, 210.000], ["M9", 362.600, 214.000], ["M9", 362.600, 218.000], ["M9", 362.600, 222.000], ["M9", 362.600, 226.000], ["M9", 412.600, 10.000], ["M9", 412.600, 14.000], ["M9", 412.600, 18.000], ["M9", 412.600, 22.000], ["M9", 412.600, 26.000], ["M9", 412.600, 60.000], ["M9", 412.600, 64.000], ["M9", 412.600, 68.000], ["M9", 412.600, 72.000], ["M9", 412.600, 76.000], ["M9", 412.600, 110.000], ["M9", 412.600, 114.000], ["M9", 412.600, 118.000], ["M9", 412.600, 122.000], ["M9", 412.600, 126.000], ["M9", 412.600, 160.000], ["M9", 412.600, 164.000], ["M9", 412.600, 168.000], ["M9", 412.600, 172.000], ["M9", 412.600, 176.000], ["M9", 412.600, 210.000], ["M9", 412.600, 214.000], ["M9", 412.600, 218.000], ["M9", 412.600, 222.000], ["M9", 412.600, 226.000], ["M9", 462.600, 10.000], ["M9", 462.600, 14.000], ["M9", 462.600, 18.000], ["M9", 462.600, 22.000], ["M9", 462.600, 26.000], ["M9", 462.600, 60.000], ["M9", 462.600, 64.000], ["M9", 462.600, 68.000], ["M9", 462.600, 72.000], ["M9", 462.600, 76.000], ["M9", 462.600, 110.000], ["M9", 462.600, 114.000], ["M9", 462.600, 118.000], ["M9", 462.600, 122.000], ["M9", 462.600, 126.000], ["M9", 462.600, 160.000], ["M9", 462.600, 164.000], ["M9", 462.600, 168.000], ["M9", 462.600, 172.000], ["M9", 462.600, 176.000], ["M9", 462.600, 210.000], ["M9", 462.600, 214.000], ["M9", 462.600, 218.000], ["M9", 462.600, 222.000], ["M9", 462.600, 226.000], ["M9", 512.600, 10.000], ["M9", 512.600, 14.000], ["M9", 512.600, 18.000], ["M9", 512.600, 22.000], ["M9", 512.600, 26.000], ["M9", 512.600, 60.000], ["M9", 512.600, 64.000], ["M9", 512.600, 68.000], ["M9", 512.600, 72.000], ["M9", 512.600, 76.000], ["M9", 512.600, 110.000], ["M9", 512.600, 114.000], ["M9", 512.600, 118.000], ["M9", 512.600, 122.000], ["M9", 512.600, 126.000], ["M9", 512.600, 160.000], ["M9", 512.600, 164.000], ["M9", 512.600, 168.000], ["M9", 512.600, 172.000], ["M9", 512.600, 176.000], ["M9", 512.600, 210.000], ["M9", 512.600, 214.000], ["M9", 512.600, 218.000], ["M9", 512.600, 222.000], ["M9", 512.600, 226.000], ["M9", 562.600, 10.000], ["M9", 562.600, 14.000], ["M9", 562.600, 18.000], ["M9", 562.600, 22.000], ["M9", 562.600, 26.000], ["M9", 562.600, 60.000], ["M9", 562.600, 64.000], ["M9", 562.600, 68.000], ["M9", 562.600, 72.000], ["M9", 562.600, 76.000], ["M9", 562.600, 110.000], ["M9", 562.600, 114.000], ["M9", 562.600, 118.000], ["M9", 562.600, 122.000], ["M9", 562.600, 126.000], ["M9", 562.600, 160.000], ["M9", 562.600, 164.000], ["M9", 562.600, 168.000], ["M9", 562.600, 172.000], ["M9", 562.600, 176.000], ["M9", 562.600, 210.000], ["M9", 562.600, 214.000], ["M9", 562.600, 218.000], ["M9", 562.600, 222.000], ["M9", 562.600, 226.000], ["M9", 612.600, 10.000], ["M9", 612.600, 14.000], ["M9", 612.600, 18.000], ["M9", 612.600, 22.000], ["M9", 612.600, 26.000], ["M9", 612.600, 60.000], ["M9", 612.600, 64.000], ["M9", 612.600, 68.000], ["M9", 612.600, 72.000], ["M9", 612.600, 76.000], ["M9", 612.600, 110.000], ["M9", 612.600, 114.000], ["M9", 612.600, 118.000], ["M9", 612.600, 122.000], ["M9", 612.600, 126.000], ["M9", 612.600, 160.000], ["M9", 612.600, 164.000], ["M9", 612.600, 168.000], ["M9", 612.600, 172.000], ["M9", 612.600, 176.000], ["M9", 612.600, 210.000], ["M9", 612.600, 214.000], ["M9", 612.600, 218.000], ["M9", 612.600, 222.000], ["M9", 612.600, 226.000], ["M9", 662.600, 10.000], ["M9", 662.600, 14.000], ["M9", 662.600, 18.000], ["M9", 662.600, 22.000], ["M9", 662.600, 26.000], ["M9", 662.600, 60.000], ["M9", 662.600, 64.000], ["M9", 662.600, 68.000], ["M9", 662.600, 72.000], ["M9", 662.600, 76.000], ["M9", 662.600, 110.000], ["M9", 662.600, 114.000], ["M9", 662.600, 118.000], ["M9", 662.600, 122.000], ["M9", 662.600, 126.000], ["M9", 662.600, 160.000], ["M9", 662.600, 164.000], ["M9", 662.600, 168.000], ["M9", 662.600, 172.000], ["M9", 662.600, 176.000], ["M9", 662.600, 210.000], ["M9", 662.600, 214.000], ["M9", 662.600, 218.000], ["M9", 662.600, 222.000], ["M9", 662.600, 226.000], ["M9", 712.600, 10.000], ["M9", 712.600, 14.000], ["M9", 712.600, 18.000], ["M9", 712.600, 22.000], ["M9", 712.600, 26.000], ["M9", 712.600, 60.000], ["M9", 712.600, 64.000], ["M9", 712.600, 68.000], ["M9", 712.600, 72.000], ["M9", 712.600, 76.000], ["M9", 712.600, 110.000], ["M9", 712.600, 114.000], ["M9", 712.600, 118.000], ["M9", 712.600, 122.000], ["M9", 712.600, 126.000], ["M9", 712.600, 160.000], ["M9", 712.600, 164.000], ["M9", 712.600, 168.000], ["M9", 712.600, 172.000], ["M9", 712.600, 176.000], ["M9", 712.600, 210.000], ["M9", 712.600, 214.000], ["M9", 712.600, 218.000], ["M9", 712.600, 222.000], ["M9", 712.600, 226.000], ["M9", 762.600, 10.000], ["M9", 762.600, 14.000], ["M9", 762.600, 18.000], ["M9", 762.600, 22.000], ["M9", 762.600, 26.000], ["M9", 762.600, 60.000], ["M9", 762.600, 64.000], ["M9", 762.600, 68.000], ["M9", 762.600, 72.000], ["M9", 762.600, 76.000], ["M9", 762.600, 110.000], ["M9", 762.600, 114.000], ["M9", 762.600, 118.000], ["M9", 762.600, 122.000], ["M9", 762.600, 126.000], ["M9", 762.600, 160.000], ["M9", 762.600, 164.000], ["M9", 762.600, 168.000], ["M9", 762.600, 172.000], ["M9", 762.600, 176.000], ["M9", 762.600, 210.000], ["M9", 762.600, 214.000], ["M9", 762.600, 218.000], ["M9", 762.600, 222.000], ["M9", 762.600, 226.000], ["M9", 812.600, 10.000], ["M9", 812.600, 14.000], ["M9", 812.600, 18.000], ["M9", 812.600, 22.000], ["M9", 812.600, 26.000], ["M9", 812.600, 60.000], ["M9", 812.600, 64.000], ["M9", 812.600, 68.000], ["M9", 812.600, 72.000], ["M9", 812.600, 76.000], ["M9", 812.600, 110.000], ["M9", 812.600, 114.000], ["M9", 812.600, 118.000], ["M9", 812.600, 122.000], ["M9", 812.600, 126.000], ["M9", 812.600, 160.000], ["M9", 812.600, 164.000], ["M9", 812.600, 168.000], ["M9", 812.600, 172.000], ["M9", 812.600, 176.000], ["M9", 812.600, 210.000], ["M9", 812.600, 214.000], ["M9", 812.600, 218.000], ["M9", 812.600, 222.000], ["M9", 812.600, 226.000], ["M9", 862.600, 10.000], ["M9", 862.600, 14.000], ["M9", 862.600, 18.000], ["M9", 862.600, 22.000], ["M9", 862.600, 26.000], ["M9", 862.600, 60.000], ["M9", 862.600, 64.000], ["M9", 862.600, 68.000], ["M9", 862.600, 72.000], ["M9", 862.600, 76.000], ["M9", 862.600, 110.000], ["M9", 862.600, 114.000], ["M9", 862.600, 118.000], ["M9", 862.600, 122.000], ["M9", 862.600, 126.000], ["M9", 862.600, 160.000], ["M9", 862.600, 164.000], ["M9", 862.600, 168.000], ["M9", 862.600, 172.000], ["M9", 862.600, 176.000], ["M9", 862.600, 210.000], ["M9", 862.600, 214.000], ["M9", 862.600, 218.000], ["M9", 862.600, 222.000], ["M9", 862.600, 226.000], ["M9", 912.600, 10.000], ["M9", 912.600, 14.000], ["M9", 912.600, 18.000], ["M9", 912.600, 22.000], ["M9", 912.600, 26.000], ["M9", 912.600, 60.000], ["M9", 912.600, 64.000], ["M9", 912.600, 68.000], ["M9", 912.600, 72.000], ["M9", 912.600, 76.000], ["M9", 912.600, 110.000], ["M9", 912.600, 114.000], ["M9", 912.600, 118.000], ["M9", 912.600, 122.000], ["M9", 912.600, 126.000], ["M9", 912.600, 160.000], ["M9", 912.600, 164.000], ["M9", 912.600, 168.000], ["M9", 912.600, 172.000], ["M9", 912.600, 176.000], ["M9", 912.600, 210.000], ["M9", 912.600, 214.000], ["M9", 912.600, 218.000], ["M9", 912.600, 222.000], ["M9", 912.600, 226.000], ["M9", 962.600, 10.000], ["M9", 962.600, 14.000], ["M9", 962.600, 18.000], ["M9", 962.600, 22.000], ["M9", 962.600, 26.000], ["M9", 962.600, 60.000], ["M9", 962.600, 64.000], ["M9", 962.600, 68.000], ["M9", 962.600, 72.000], ["M9", 962.600, 76.000], ["M9", 962.600, 110.000], ["M9", 962.600, 114.000], ["M9", 962.600, 118.000], ["M9", 962.600, 122.000], ["M9", 962.600, 126.000], ["M9", 962.600, 160.000], ["M9", 962.600, 164.000], ["M9", 962.600, 168.000], ["M9", 962.600, 172.000], ["M9", 962.600, 176.000], ["M9", 962.600, 210.000], ["M9", 962.600, 214.000], ["M9", 962.600, 218.000], ["M9", 962.600, 222.000], ["M9", 962.600, 226.000], ["M9", 1012.600, 10.000], ["M9", 1012.600, 14.000], ["M9", 1012.600, 18.000], ["M9", 1012.600, 22.000], ["M9", 1012.600, 26.000], ["M9", 1012.600, 60.000], ["M9", 1012.600, 64.000], ["M9", 1012.600, 68.000], ["M9", 1012.600, 72.000], ["M9", 1012.600, 76.000], ["M9", 1012.600, 110.000], ["M9", 1012.600, 114.000], ["M9", 1012.600, 118.000], ["M9", 1012.600, 122.000], ["M9", 1012.600, 126.000], ["M9", 1012.600, 160.000], ["M9", 1012.600, 164.000], ["M9", 1012.600, 168.000], ["M9", 1012.600, 172.000], ["M9", 1012.600, 176.000], ["M9", 1012.600, 210.000], ["M9", 1012.600, 214.000], ["M9", 1012.600, 218.000], ["M9", 1012.600, 222.000], ["M9", 1012.600, 226.000], ["M9", 1062.600, 10.000], ["M9", 1062.600, 14.000], ["M9", 1062.600, 18.000], ["M9", 1062.600, 22.000], ["M9", 1062.600, 26.000], ["M9", 1062.600, 60.000], ["M9", 1062.600, 64.000], ["M9", 1062.600, 68.000], ["M9", 1062.600, 72.000], ["M9", 1062.600, 76.000], ["M9", 1062.600, 110.000], ["M9", 1062.600, 114.000], ["M9", 1062.600, 118.000], ["M9", 1062.600, 122.000], ["M9", 1062.600, 126.000], ["M9", 1062.600, 160.000], ["M9", 1062.600, 164.000], ["M9", 1062.600, 168.000], ["M9", 1062.600, 172.000], ["M9", 1062.600, 176.000], ["M9", 1062.600, 210.000], ["M9", 1062.600, 214.000], ["M9", 1062.600, 218.000], ["M9", 1062.600, 222.000], ["M9", 1062.600, 226.000], ["M9", 1112.600, 10.000], ["M9", 1112.600, 14.000], ["M9", 1112.600, 18.000], ["M9", 1112.600, 22.000], ["M9", 1112.600, 26.000], ["M9", 1112.600, 60.000], ["M9", 1112.600, 64.000], ["M9", 1112.600, 68.000], ["M9", 1112.600, 72.000], ["M9", 1112.600, 76.000], ["M9", 1112.600, 110.000], ["M9", 1112.600, 114.000], ["M9", 1112.600, 118.000], ["M9", 1112.600, 122.000], ["M9", 1112.600, 126.000], ["M9", 1112.600, 160.000], ["M9", 1112.600, 164.000], ["M9", 1112.600, 168.000], ["M9", 1112.600, 172.000], ["M9", 1112.600, 176.000], ["M9", 1112.600, 210.000], ["M9", 1112.600, 214.000], ["M9", 1112.600, 218.000], ["M9", 1112.600, 222.000], ["M9", 1112.600, 226.000], ["M9", 1162.600, 10.000], ["M9", 1162.600, 14.000], ["M9", 1162.600, 18.000], ["M9", 1162.600, 22.000], ["M9", 1162.600, 26.000], ["M9", 1162.600, 60.000], ["M9", 1162.600, 64.000], ["M9", 1162.600, 68.000], ["M9", 1162.600, 72.000], ["M9", 1162.600, 76.000], ["M9", 1162.600, 110.000], ["M9", 1162.600, 114.000], ["M9", 1162.600, 118.000], ["M9", 1162.600, 122.000], ["M9", 1162.600, 126.000], ["M9", 1162.600, 160.000], ["M9", 1162.600, 164.000], ["M9", 1162.600, 168.000], ["M9", 1162.600, 172.000], ["M9", 1162.600, 176.000], ["M9", 1162.600, 210.000], ["M9", 1162.600, 214.000], ["M9", 1162.600, 218.000], ["M9", 1162.600, 222.000], ["M9", 1162.600, 226.000], ["M9", 1212.600, 10.000], ["M9", 1212.600, 14.000], ["M9", 1212.600, 18.000], ["M9", 1212.600, 22.000], ["M9", 1212.600, 26.000], ["M9", 1212.600, 60.000], ["M9", 1212.600, 64.000], ["M9", 1212.600, 68.000], ["M9", 1212.600, 72.000], ["M9", 1212.600, 76.000], ["M9", 1212.600, 110.000], ["M9", 1212.600, 114.000], ["M9", 1212.600, 118.000], ["M9", 1212.600, 122.000], ["M9", 1212.600, 126.000], ["M9", 1212.600, 160.000], ["M9", 1212.600, 164.000], ["M9", 1212.600, 168.000], ["M9", 1212.600, 172.000], ["M9", 1212.600, 176.000], ["M9", 1212.600, 210.000], ["M9", 1212.600, 214.000], ["M9", 1212.600, 218.000], ["M9", 1212.600, 222.000], ["M9", 1212.600, 226.000], ["M9", 1262.600, 10.000], ["M9", 1262.600, 14.000], ["M9", 1262.600, 18.000], ["M9", 1262.600, 22.000], ["M9", 1262.600, 26.000], ["M9", 1262.600, 60.000], ["M9", 1262.600, 64.000], ["M9", 1262.600, 68.000], ["M9", 1262.600, 72.000], ["M9", 1262.600, 76.000], ["M9", 1262.600, 110.000], ["M9", 1262.600, 114.000], ["M9", 1262.600, 118.000], ["M9", 1262.600, 122.000], ["M9", 1262.600, 126.000], ["M9", 1262.600, 160.000], ["M9", 1262.600, 164.000], ["M9", 1262.600, 168.000], ["M9", 1262.600, 172.000], ["M9", 1262.600, 176.000], ["M9", 1262.600, 210.000], ["M9", 1262.600, 214.000], ["M9", 1262.600, 218.000], ["M9", 1262.600, 222.000], ["M9", 1262.600, 226.000], ["M9", 1312.600, 10.000], ["M9", 1312.600, 14.000], ["M9", 1312.600, 18.000], ["M9", 1312.600, 22.000], ["M9", 1312.600, 26.000], ["M9", 1312.600, 60.000], ["M9", 1312.600, 64.000], ["M9", 1312.600, 68.000], ["M9", 1312.600, 72.000], ["M9", 1312.600, 76.000], ["M9", 1312.600, 110.000], ["M9", 1312.600, 114.000], ["M9", 1312.600, 118.000], ["M9", 1312.600, 122.000], ["M9", 1312.600, 126.000], ["M9", 1312.600, 160.000], ["M9", 1312.600, 164.000], ["M9", 1312.600, 168.000], ["M9", 1312.600, 172.000], ["M9", 1312.600, 176.000], ["M9", 1312.600, 210.000], ["M9", 1312.600, 214.000], ["M9", 1312.600, 218.000], ["M9", 1312.600, 222.000], ["M9", 1312.600, 226.000], ["M9", 1362.600, 10.000], ["M9", 1362.600, 14.000], ["M9", 1362.600, 18.000], ["M9", 1362.600, 22.000], ["M9", 1362.600, 26.000], ["M9", 1362.600, 60.000], ["M9", 1362.600, 64.000], ["M9", 1362.600, 68.000], ["M9", 1362.600, 72.000], ["M9", 1362.600, 76.000], ["M9", 1362.600, 110.000], ["M9", 1362.600, 114.000], ["M9", 1362.600, 118.000], ["M9", 1362.600, 122.000], ["M9", 1362.600, 126.000], ["M9", 1362.600, 160.000], ["M9", 1362.600, 164.000], ["M9", 1362.600, 168.000], ["M9", 1362.600, 172.000], ["M9", 1362.600, 176.000], ["M9", 1362.600, 210.000], ["M9", 1362.600, 214.000], ["M9", 1362.600, 218.000], ["M9", 1362.600, 222.000], ["M9", 1362.600, 226.000], ["M9", 1412.600, 10.000], ["M9", 1412.600, 14.000], ["M9", 1412.600, 18.000], ["M9", 1412.600, 22.000], ["M9", 1412.600, 26.000], ["M9", 1412.600, 60.000], ["M9", 1412.600, 64.000], ["M9", 1412.600, 68.000], ["M9", 1412.600, 72.000], ["M9", 1412.600, 76.000], ["M9", 1412.600, 110.000], ["M9", 1412.600, 114.000], ["M9", 1412.600, 118.000], ["M9", 1412.600, 122.000], ["M9", 1412.600, 126.000], ["M9", 1412.600, 160.000], ["M9", 1412.600, 164.000], ["M9", 1412.600, 168.000], ["M9", 1412.600, 172.000], ["M9", 1412.600, 176.000], ["M9", 1412.600, 210.000], ["M9", 1412.600, 214.000], ["M9", 1412.600, 218.000], ["M9", 1412.600, 222.000], ["M9", 1412.600, 226.000], ["M9", 1462.600, 10.000], ["M9", 1462.600, 14.000], ["M9", 1462.600, 18.000], ["M9", 1462.600, 22.000], ["M9", 1462.600, 26.000], ["M9", 1462.600, 60.000], ["M9", 1462.600, 64.000], ["M9", 1462.600, 68.000], ["M9", 1462.600, 72.000], ["M9", 1462.600, 76.000], ["M9", 1462.600, 110.000], ["M9", 1462.600, 114.000], ["M9", 1462.600, 118.000], ["M9", 1462.600, 122.000], ["M9", 1462.600, 126.000], ["M9", 1462.600, 160.000], ["M9", 1462.600, 164.000], ["M9", 1462.600, 168.000], ["M9", 1462.600, 172.000], ["M9", 1462.600, 176.000], ["M9", 1462.600, 210.000], ["M9", 1462.600, 214.000], ["M9", 1462.600, 218.000], ["M9", 1462.600, 222.000], ["M9", 1462.600, 226.000]]
