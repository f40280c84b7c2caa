# ormer_vmu: the implementation's part of sign-off that both speed grades
# share (signoff/ormer_vmu.toml at 850 MHz, signoff/ormer_vmu_1ghz.toml at
# 1 GHz), which include it after their limits

[files]
synth = "build/syn/ormer_vmu/synth.v"
def = "build/ormer_vmu/final.def"
gds = "build/ormer_vmu/final.gds"

# Supply enters at the bump pads, one feed point for each strap width along
# each pad, as the power grid stage lists them in bumps.txt
[power]
sources.VDD = [
  ["M9", 6.540, 13.500],
  ["M9", 6.540, 15.500],
  ["M9", 6.540, 17.500],
  ["M9", 6.540, 19.500],
  ["M9", 6.540, 21.500],
  ["M9", 6.540, 23.500],
  ["M9", 6.540, 25.500],
  ["M9", 6.540, 27.500],
  ["M9", 6.540, 63.500],
  ["M9", 6.540, 65.500],
  ["M9", 6.540, 67.500],
  ["M9", 6.540, 69.500],
  ["M9", 6.540, 71.500],
  ["M9", 6.540, 73.500],
  ["M9", 6.540, 75.500],
  ["M9", 6.540, 77.500],
  ["M9", 6.540, 113.500],
  ["M9", 6.540, 115.500],
  ["M9", 6.540, 117.500],
  ["M9", 6.540, 119.500],
  ["M9", 6.540, 121.500],
  ["M9", 6.540, 123.500],
  ["M9", 6.540, 125.500],
  ["M9", 6.540, 127.500],
  ["M9", 6.540, 163.500],
  ["M9", 6.540, 165.500],
  ["M9", 6.540, 167.500],
  ["M9", 6.540, 169.500],
  ["M9", 6.540, 171.500],
  ["M9", 6.540, 173.500],
  ["M9", 6.540, 175.500],
  ["M9", 6.540, 177.500],
  ["M9", 56.540, 13.500],
  ["M9", 56.540, 15.500],
  ["M9", 56.540, 17.500],
  ["M9", 56.540, 19.500],
  ["M9", 56.540, 21.500],
  ["M9", 56.540, 23.500],
  ["M9", 56.540, 25.500],
  ["M9", 56.540, 27.500],
  ["M9", 56.540, 63.500],
  ["M9", 56.540, 65.500],
  ["M9", 56.540, 67.500],
  ["M9", 56.540, 69.500],
  ["M9", 56.540, 71.500],
  ["M9", 56.540, 73.500],
  ["M9", 56.540, 75.500],
  ["M9", 56.540, 77.500],
  ["M9", 56.540, 113.500],
  ["M9", 56.540, 115.500],
  ["M9", 56.540, 117.500],
  ["M9", 56.540, 119.500],
  ["M9", 56.540, 121.500],
  ["M9", 56.540, 123.500],
  ["M9", 56.540, 125.500],
  ["M9", 56.540, 127.500],
  ["M9", 56.540, 163.500],
  ["M9", 56.540, 165.500],
  ["M9", 56.540, 167.500],
  ["M9", 56.540, 169.500],
  ["M9", 56.540, 171.500],
  ["M9", 56.540, 173.500],
  ["M9", 56.540, 175.500],
  ["M9", 56.540, 177.500],
  ["M9", 106.540, 13.500],
  ["M9", 106.540, 15.500],
  ["M9", 106.540, 17.500],
  ["M9", 106.540, 19.500],
  ["M9", 106.540, 21.500],
  ["M9", 106.540, 23.500],
  ["M9", 106.540, 25.500],
  ["M9", 106.540, 27.500],
  ["M9", 106.540, 63.500],
  ["M9", 106.540, 65.500],
  ["M9", 106.540, 67.500],
  ["M9", 106.540, 69.500],
  ["M9", 106.540, 71.500],
  ["M9", 106.540, 73.500],
  ["M9", 106.540, 75.500],
  ["M9", 106.540, 77.500],
  ["M9", 106.540, 113.500],
  ["M9", 106.540, 115.500],
  ["M9", 106.540, 117.500],
  ["M9", 106.540, 119.500],
  ["M9", 106.540, 121.500],
  ["M9", 106.540, 123.500],
  ["M9", 106.540, 125.500],
  ["M9", 106.540, 127.500],
  ["M9", 106.540, 163.500],
  ["M9", 106.540, 165.500],
  ["M9", 106.540, 167.500],
  ["M9", 106.540, 169.500],
  ["M9", 106.540, 171.500],
  ["M9", 106.540, 173.500],
  ["M9", 106.540, 175.500],
  ["M9", 106.540, 177.500],
  ["M9", 156.540, 13.500],
  ["M9", 156.540, 15.500],
  ["M9", 156.540, 17.500],
  ["M9", 156.540, 19.500],
  ["M9", 156.540, 21.500],
  ["M9", 156.540, 23.500],
  ["M9", 156.540, 25.500],
  ["M9", 156.540, 27.500],
  ["M9", 156.540, 63.500],
  ["M9", 156.540, 65.500],
  ["M9", 156.540, 67.500],
  ["M9", 156.540, 69.500],
  ["M9", 156.540, 71.500],
  ["M9", 156.540, 73.500],
  ["M9", 156.540, 75.500],
  ["M9", 156.540, 77.500],
  ["M9", 156.540, 113.500],
  ["M9", 156.540, 115.500],
  ["M9", 156.540, 117.500],
  ["M9", 156.540, 119.500],
  ["M9", 156.540, 121.500],
  ["M9", 156.540, 123.500],
  ["M9", 156.540, 125.500],
  ["M9", 156.540, 127.500],
  ["M9", 156.540, 163.500],
  ["M9", 156.540, 165.500],
  ["M9", 156.540, 167.500],
  ["M9", 156.540, 169.500],
  ["M9", 156.540, 171.500],
  ["M9", 156.540, 173.500],
  ["M9", 156.540, 175.500],
  ["M9", 156.540, 177.500],
  ["M9", 206.540, 13.500],
  ["M9", 206.540, 15.500],
  ["M9", 206.540, 17.500],
  ["M9", 206.540, 19.500],
  ["M9", 206.540, 21.500],
  ["M9", 206.540, 23.500],
  ["M9", 206.540, 25.500],
  ["M9", 206.540, 27.500],
  ["M9", 206.540, 63.500],
  ["M9", 206.540, 65.500],
  ["M9", 206.540, 67.500],
  ["M9", 206.540, 69.500],
  ["M9", 206.540, 71.500],
  ["M9", 206.540, 73.500],
  ["M9", 206.540, 75.500],
  ["M9", 206.540, 77.500],
  ["M9", 206.540, 113.500],
  ["M9", 206.540, 115.500],
  ["M9", 206.540, 117.500],
  ["M9", 206.540, 119.500],
  ["M9", 206.540, 121.500],
  ["M9", 206.540, 123.500],
  ["M9", 206.540, 125.500],
  ["M9", 206.540, 127.500],
  ["M9", 206.540, 163.500],
  ["M9", 206.540, 165.500],
  ["M9", 206.540, 167.500],
  ["M9", 206.540, 169.500],
  ["M9", 206.540, 171.500],
  ["M9", 206.540, 173.500],
  ["M9", 206.540, 175.500],
  ["M9", 206.540, 177.500],
  ["M9", 256.540, 13.500],
  ["M9", 256.540, 15.500],
  ["M9", 256.540, 17.500],
  ["M9", 256.540, 19.500],
  ["M9", 256.540, 21.500],
  ["M9", 256.540, 23.500],
  ["M9", 256.540, 25.500],
  ["M9", 256.540, 27.500],
  ["M9", 256.540, 63.500],
  ["M9", 256.540, 65.500],
  ["M9", 256.540, 67.500],
  ["M9", 256.540, 69.500],
  ["M9", 256.540, 71.500],
  ["M9", 256.540, 73.500],
  ["M9", 256.540, 75.500],
  ["M9", 256.540, 77.500],
  ["M9", 256.540, 113.500],
  ["M9", 256.540, 115.500],
  ["M9", 256.540, 117.500],
  ["M9", 256.540, 119.500],
  ["M9", 256.540, 121.500],
  ["M9", 256.540, 123.500],
  ["M9", 256.540, 125.500],
  ["M9", 256.540, 127.500],
  ["M9", 256.540, 163.500],
  ["M9", 256.540, 165.500],
  ["M9", 256.540, 167.500],
  ["M9", 256.540, 169.500],
  ["M9", 256.540, 171.500],
  ["M9", 256.540, 173.500],
  ["M9", 256.540, 175.500],
  ["M9", 256.540, 177.500],
  ["M9", 306.540, 13.500],
  ["M9", 306.540, 15.500],
  ["M9", 306.540, 17.500],
  ["M9", 306.540, 19.500],
  ["M9", 306.540, 21.500],
  ["M9", 306.540, 23.500],
  ["M9", 306.540, 25.500],
  ["M9", 306.540, 27.500],
  ["M9", 306.540, 63.500],
  ["M9", 306.540, 65.500],
  ["M9", 306.540, 67.500],
  ["M9", 306.540, 69.500],
  ["M9", 306.540, 71.500],
  ["M9", 306.540, 73.500],
  ["M9", 306.540, 75.500],
  ["M9", 306.540, 77.500],
  ["M9", 306.540, 113.500],
  ["M9", 306.540, 115.500],
  ["M9", 306.540, 117.500],
  ["M9", 306.540, 119.500],
  ["M9", 306.540, 121.500],
  ["M9", 306.540, 123.500],
  ["M9", 306.540, 125.500],
  ["M9", 306.540, 127.500],
  ["M9", 306.540, 163.500],
  ["M9", 306.540, 165.500],
  ["M9", 306.540, 167.500],
  ["M9", 306.540, 169.500],
  ["M9", 306.540, 171.500],
  ["M9", 306.540, 173.500],
  ["M9", 306.540, 175.500],
  ["M9", 306.540, 177.500],
  ["M9", 356.540, 13.500],
  ["M9", 356.540, 15.500],
  ["M9", 356.540, 17.500],
  ["M9", 356.540, 19.500],
  ["M9", 356.540, 21.500],
  ["M9", 356.540, 23.500],
  ["M9", 356.540, 25.500],
  ["M9", 356.540, 27.500],
  ["M9", 356.540, 63.500],
  ["M9", 356.540, 65.500],
  ["M9", 356.540, 67.500],
  ["M9", 356.540, 69.500],
  ["M9", 356.540, 71.500],
  ["M9", 356.540, 73.500],
  ["M9", 356.540, 75.500],
  ["M9", 356.540, 77.500],
  ["M9", 356.540, 113.500],
  ["M9", 356.540, 115.500],
  ["M9", 356.540, 117.500],
  ["M9", 356.540, 119.500],
  ["M9", 356.540, 121.500],
  ["M9", 356.540, 123.500],
  ["M9", 356.540, 125.500],
  ["M9", 356.540, 127.500],
  ["M9", 356.540, 163.500],
  ["M9", 356.540, 165.500],
  ["M9", 356.540, 167.500],
  ["M9", 356.540, 169.500],
  ["M9", 356.540, 171.500],
  ["M9", 356.540, 173.500],
  ["M9", 356.540, 175.500],
  ["M9", 356.540, 177.500],
  ["M9", 406.540, 13.500],
  ["M9", 406.540, 15.500],
  ["M9", 406.540, 17.500],
  ["M9", 406.540, 19.500],
  ["M9", 406.540, 21.500],
  ["M9", 406.540, 23.500],
  ["M9", 406.540, 25.500],
  ["M9", 406.540, 27.500],
  ["M9", 406.540, 63.500],
  ["M9", 406.540, 65.500],
  ["M9", 406.540, 67.500],
  ["M9", 406.540, 69.500],
  ["M9", 406.540, 71.500],
  ["M9", 406.540, 73.500],
  ["M9", 406.540, 75.500],
  ["M9", 406.540, 77.500],
  ["M9", 406.540, 113.500],
  ["M9", 406.540, 115.500],
  ["M9", 406.540, 117.500],
  ["M9", 406.540, 119.500],
  ["M9", 406.540, 121.500],
  ["M9", 406.540, 123.500],
  ["M9", 406.540, 125.500],
  ["M9", 406.540, 127.500],
  ["M9", 406.540, 163.500],
  ["M9", 406.540, 165.500],
  ["M9", 406.540, 167.500],
  ["M9", 406.540, 169.500],
  ["M9", 406.540, 171.500],
  ["M9", 406.540, 173.500],
  ["M9", 406.540, 175.500],
  ["M9", 406.540, 177.500],
]
sources.VSS = [
  ["M9", 10.540, 38.500],
  ["M9", 10.540, 40.500],
  ["M9", 10.540, 42.500],
  ["M9", 10.540, 44.500],
  ["M9", 10.540, 46.500],
  ["M9", 10.540, 48.500],
  ["M9", 10.540, 50.500],
  ["M9", 10.540, 52.500],
  ["M9", 10.540, 88.500],
  ["M9", 10.540, 90.500],
  ["M9", 10.540, 92.500],
  ["M9", 10.540, 94.500],
  ["M9", 10.540, 96.500],
  ["M9", 10.540, 98.500],
  ["M9", 10.540, 100.500],
  ["M9", 10.540, 102.500],
  ["M9", 10.540, 138.500],
  ["M9", 10.540, 140.500],
  ["M9", 10.540, 142.500],
  ["M9", 10.540, 144.500],
  ["M9", 10.540, 146.500],
  ["M9", 10.540, 148.500],
  ["M9", 10.540, 150.500],
  ["M9", 10.540, 152.500],
  ["M9", 10.540, 188.500],
  ["M9", 10.540, 190.500],
  ["M9", 10.540, 192.500],
  ["M9", 10.540, 194.500],
  ["M9", 10.540, 196.500],
  ["M9", 10.540, 198.500],
  ["M9", 10.540, 200.500],
  ["M9", 10.540, 202.500],
  ["M9", 60.540, 38.500],
  ["M9", 60.540, 40.500],
  ["M9", 60.540, 42.500],
  ["M9", 60.540, 44.500],
  ["M9", 60.540, 46.500],
  ["M9", 60.540, 48.500],
  ["M9", 60.540, 50.500],
  ["M9", 60.540, 52.500],
  ["M9", 60.540, 88.500],
  ["M9", 60.540, 90.500],
  ["M9", 60.540, 92.500],
  ["M9", 60.540, 94.500],
  ["M9", 60.540, 96.500],
  ["M9", 60.540, 98.500],
  ["M9", 60.540, 100.500],
  ["M9", 60.540, 102.500],
  ["M9", 60.540, 138.500],
  ["M9", 60.540, 140.500],
  ["M9", 60.540, 142.500],
  ["M9", 60.540, 144.500],
  ["M9", 60.540, 146.500],
  ["M9", 60.540, 148.500],
  ["M9", 60.540, 150.500],
  ["M9", 60.540, 152.500],
  ["M9", 60.540, 188.500],
  ["M9", 60.540, 190.500],
  ["M9", 60.540, 192.500],
  ["M9", 60.540, 194.500],
  ["M9", 60.540, 196.500],
  ["M9", 60.540, 198.500],
  ["M9", 60.540, 200.500],
  ["M9", 60.540, 202.500],
  ["M9", 110.540, 38.500],
  ["M9", 110.540, 40.500],
  ["M9", 110.540, 42.500],
  ["M9", 110.540, 44.500],
  ["M9", 110.540, 46.500],
  ["M9", 110.540, 48.500],
  ["M9", 110.540, 50.500],
  ["M9", 110.540, 52.500],
  ["M9", 110.540, 88.500],
  ["M9", 110.540, 90.500],
  ["M9", 110.540, 92.500],
  ["M9", 110.540, 94.500],
  ["M9", 110.540, 96.500],
  ["M9", 110.540, 98.500],
  ["M9", 110.540, 100.500],
  ["M9", 110.540, 102.500],
  ["M9", 110.540, 138.500],
  ["M9", 110.540, 140.500],
  ["M9", 110.540, 142.500],
  ["M9", 110.540, 144.500],
  ["M9", 110.540, 146.500],
  ["M9", 110.540, 148.500],
  ["M9", 110.540, 150.500],
  ["M9", 110.540, 152.500],
  ["M9", 110.540, 188.500],
  ["M9", 110.540, 190.500],
  ["M9", 110.540, 192.500],
  ["M9", 110.540, 194.500],
  ["M9", 110.540, 196.500],
  ["M9", 110.540, 198.500],
  ["M9", 110.540, 200.500],
  ["M9", 110.540, 202.500],
  ["M9", 160.540, 38.500],
  ["M9", 160.540, 40.500],
  ["M9", 160.540, 42.500],
  ["M9", 160.540, 44.500],
  ["M9", 160.540, 46.500],
  ["M9", 160.540, 48.500],
  ["M9", 160.540, 50.500],
  ["M9", 160.540, 52.500],
  ["M9", 160.540, 88.500],
  ["M9", 160.540, 90.500],
  ["M9", 160.540, 92.500],
  ["M9", 160.540, 94.500],
  ["M9", 160.540, 96.500],
  ["M9", 160.540, 98.500],
  ["M9", 160.540, 100.500],
  ["M9", 160.540, 102.500],
  ["M9", 160.540, 138.500],
  ["M9", 160.540, 140.500],
  ["M9", 160.540, 142.500],
  ["M9", 160.540, 144.500],
  ["M9", 160.540, 146.500],
  ["M9", 160.540, 148.500],
  ["M9", 160.540, 150.500],
  ["M9", 160.540, 152.500],
  ["M9", 160.540, 188.500],
  ["M9", 160.540, 190.500],
  ["M9", 160.540, 192.500],
  ["M9", 160.540, 194.500],
  ["M9", 160.540, 196.500],
  ["M9", 160.540, 198.500],
  ["M9", 160.540, 200.500],
  ["M9", 160.540, 202.500],
  ["M9", 210.540, 38.500],
  ["M9", 210.540, 40.500],
  ["M9", 210.540, 42.500],
  ["M9", 210.540, 44.500],
  ["M9", 210.540, 46.500],
  ["M9", 210.540, 48.500],
  ["M9", 210.540, 50.500],
  ["M9", 210.540, 52.500],
  ["M9", 210.540, 88.500],
  ["M9", 210.540, 90.500],
  ["M9", 210.540, 92.500],
  ["M9", 210.540, 94.500],
  ["M9", 210.540, 96.500],
  ["M9", 210.540, 98.500],
  ["M9", 210.540, 100.500],
  ["M9", 210.540, 102.500],
  ["M9", 210.540, 138.500],
  ["M9", 210.540, 140.500],
  ["M9", 210.540, 142.500],
  ["M9", 210.540, 144.500],
  ["M9", 210.540, 146.500],
  ["M9", 210.540, 148.500],
  ["M9", 210.540, 150.500],
  ["M9", 210.540, 152.500],
  ["M9", 210.540, 188.500],
  ["M9", 210.540, 190.500],
  ["M9", 210.540, 192.500],
  ["M9", 210.540, 194.500],
  ["M9", 210.540, 196.500],
  ["M9", 210.540, 198.500],
  ["M9", 210.540, 200.500],
  ["M9", 210.540, 202.500],
  ["M9", 260.540, 38.500],
  ["M9", 260.540, 40.500],
  ["M9", 260.540, 42.500],
  ["M9", 260.540, 44.500],
  ["M9", 260.540, 46.500],
  ["M9", 260.540, 48.500],
  ["M9", 260.540, 50.500],
  ["M9", 260.540, 52.500],
  ["M9", 260.540, 88.500],
  ["M9", 260.540, 90.500],
  ["M9", 260.540, 92.500],
  ["M9", 260.540, 94.500],
  ["M9", 260.540, 96.500],
  ["M9", 260.540, 98.500],
  ["M9", 260.540, 100.500],
  ["M9", 260.540, 102.500],
  ["M9", 260.540, 138.500],
  ["M9", 260.540, 140.500],
  ["M9", 260.540, 142.500],
  ["M9", 260.540, 144.500],
  ["M9", 260.540, 146.500],
  ["M9", 260.540, 148.500],
  ["M9", 260.540, 150.500],
  ["M9", 260.540, 152.500],
  ["M9", 260.540, 188.500],
  ["M9", 260.540, 190.500],
  ["M9", 260.540, 192.500],
  ["M9", 260.540, 194.500],
  ["M9", 260.540, 196.500],
  ["M9", 260.540, 198.500],
  ["M9", 260.540, 200.500],
  ["M9", 260.540, 202.500],
  ["M9", 310.540, 38.500],
  ["M9", 310.540, 40.500],
  ["M9", 310.540, 42.500],
  ["M9", 310.540, 44.500],
  ["M9", 310.540, 46.500],
  ["M9", 310.540, 48.500],
  ["M9", 310.540, 50.500],
  ["M9", 310.540, 52.500],
  ["M9", 310.540, 88.500],
  ["M9", 310.540, 90.500],
  ["M9", 310.540, 92.500],
  ["M9", 310.540, 94.500],
  ["M9", 310.540, 96.500],
  ["M9", 310.540, 98.500],
  ["M9", 310.540, 100.500],
  ["M9", 310.540, 102.500],
  ["M9", 310.540, 138.500],
  ["M9", 310.540, 140.500],
  ["M9", 310.540, 142.500],
  ["M9", 310.540, 144.500],
  ["M9", 310.540, 146.500],
  ["M9", 310.540, 148.500],
  ["M9", 310.540, 150.500],
  ["M9", 310.540, 152.500],
  ["M9", 310.540, 188.500],
  ["M9", 310.540, 190.500],
  ["M9", 310.540, 192.500],
  ["M9", 310.540, 194.500],
  ["M9", 310.540, 196.500],
  ["M9", 310.540, 198.500],
  ["M9", 310.540, 200.500],
  ["M9", 310.540, 202.500],
  ["M9", 360.540, 38.500],
  ["M9", 360.540, 40.500],
  ["M9", 360.540, 42.500],
  ["M9", 360.540, 44.500],
  ["M9", 360.540, 46.500],
  ["M9", 360.540, 48.500],
  ["M9", 360.540, 50.500],
  ["M9", 360.540, 52.500],
  ["M9", 360.540, 88.500],
  ["M9", 360.540, 90.500],
  ["M9", 360.540, 92.500],
  ["M9", 360.540, 94.500],
  ["M9", 360.540, 96.500],
  ["M9", 360.540, 98.500],
  ["M9", 360.540, 100.500],
  ["M9", 360.540, 102.500],
  ["M9", 360.540, 138.500],
  ["M9", 360.540, 140.500],
  ["M9", 360.540, 142.500],
  ["M9", 360.540, 144.500],
  ["M9", 360.540, 146.500],
  ["M9", 360.540, 148.500],
  ["M9", 360.540, 150.500],
  ["M9", 360.540, 152.500],
  ["M9", 360.540, 188.500],
  ["M9", 360.540, 190.500],
  ["M9", 360.540, 192.500],
  ["M9", 360.540, 194.500],
  ["M9", 360.540, 196.500],
  ["M9", 360.540, 198.500],
  ["M9", 360.540, 200.500],
  ["M9", 360.540, 202.500],
  ["M9", 410.540, 38.500],
  ["M9", 410.540, 40.500],
  ["M9", 410.540, 42.500],
  ["M9", 410.540, 44.500],
  ["M9", 410.540, 46.500],
  ["M9", 410.540, 48.500],
  ["M9", 410.540, 50.500],
  ["M9", 410.540, 52.500],
  ["M9", 410.540, 88.500],
  ["M9", 410.540, 90.500],
  ["M9", 410.540, 92.500],
  ["M9", 410.540, 94.500],
  ["M9", 410.540, 96.500],
  ["M9", 410.540, 98.500],
  ["M9", 410.540, 100.500],
  ["M9", 410.540, 102.500],
  ["M9", 410.540, 138.500],
  ["M9", 410.540, 140.500],
  ["M9", 410.540, 142.500],
  ["M9", 410.540, 144.500],
  ["M9", 410.540, 146.500],
  ["M9", 410.540, 148.500],
  ["M9", 410.540, 150.500],
  ["M9", 410.540, 152.500],
  ["M9", 410.540, 188.500],
  ["M9", 410.540, 190.500],
  ["M9", 410.540, 192.500],
  ["M9", 410.540, 194.500],
  ["M9", 410.540, 196.500],
  ["M9", 410.540, 198.500],
  ["M9", 410.540, 200.500],
  ["M9", 410.540, 202.500],
]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 15]
output_pct = [0, 40]

# Memories inside the banks
[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken in by a two-stage reset synchronizer on its own clock; apb_rst_n also by one on clk, which holds off APB requests while the APB side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.access_request", "u_registers.access_acknowledge"]
reason = "four-phase request and acknowledge of the APB register access, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.access_write", "u_apb_port.access_address", "u_apb_port.access_write_data"]
reason = "held by the APB side while the request is high, and taken in the clk domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data", "u_registers.access_error"]
reason = "held by the clk side while the acknowledge is high, and taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_access.src0_flush", "u_access.src1_flush", "u_access.src2_flush", "u_access.src3_flush"]
reason = "tied low inside the access partition, since only the vector source carries the flush marker, so the partition's timing view gives these pins no clock and nothing ever changes on them"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0, "u_access/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top chains join the partition chains with the top's own flops after global placement, so the partitions' scan inputs, tied low in the RTL, are driven by the chains; with scan_en low no partition reads them"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only CONTROL's FLUSH and CLEAR bits and STATUS's write-1-to-clear AXI_ERROR bit are writable, as the interface specification's register table states; every other register is read-only"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_wstrb"]
reason = "every AXI burst is one 32-byte line in two 16-byte beats (a wrapping read from the critical half, an incrementing write of the whole line with every strobe set), with fixed cache, protection and QoS attributes, as the interface specification's AXI table states"
