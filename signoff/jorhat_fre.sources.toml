# bump sites of the power grid, written by flow/pdn.tcl
[power]
sources.VDD = [
  ["M9", 42.760, 8.680],
  ["M9", 42.760, 10.280],
  ["M9", 42.760, 11.880],
  ["M9", 42.760, 13.480],
  ["M9", 42.760, 15.080],
  ["M9", 42.760, 16.680],
  ["M9", 42.760, 18.280],
  ["M9", 42.760, 19.880],
  ["M9", 42.760, 21.480],
  ["M9", 42.760, 23.080],
  ["M9", 47.760, 8.680],
  ["M9", 47.760, 10.280],
  ["M9", 47.760, 11.880],
  ["M9", 47.760, 13.480],
  ["M9", 47.760, 15.080],
  ["M9", 47.760, 16.680],
  ["M9", 47.760, 18.280],
  ["M9", 47.760, 19.880],
  ["M9", 47.760, 21.480],
  ["M9", 47.760, 23.080],
  ["M9", 52.760, 8.680],
  ["M9", 52.760, 10.280],
  ["M9", 52.760, 11.880],
  ["M9", 52.760, 13.480],
  ["M9", 52.760, 15.080],
  ["M9", 52.760, 16.680],
  ["M9", 52.760, 18.280],
  ["M9", 52.760, 19.880],
  ["M9", 52.760, 21.480],
  ["M9", 52.760, 23.080],
  ["M9", 42.760, 58.680],
  ["M9", 42.760, 60.280],
  ["M9", 42.760, 61.880],
  ["M9", 42.760, 63.480],
  ["M9", 42.760, 65.080],
  ["M9", 42.760, 66.680],
  ["M9", 42.760, 68.280],
  ["M9", 42.760, 69.880],
  ["M9", 42.760, 71.480],
  ["M9", 42.760, 73.080],
  ["M9", 47.760, 58.680],
  ["M9", 47.760, 60.280],
  ["M9", 47.760, 61.880],
  ["M9", 47.760, 63.480],
  ["M9", 47.760, 65.080],
  ["M9", 47.760, 66.680],
  ["M9", 47.760, 68.280],
  ["M9", 47.760, 69.880],
  ["M9", 47.760, 71.480],
  ["M9", 47.760, 73.080],
  ["M9", 52.760, 58.680],
  ["M9", 52.760, 60.280],
  ["M9", 52.760, 61.880],
  ["M9", 52.760, 63.480],
  ["M9", 52.760, 65.080],
  ["M9", 52.760, 66.680],
  ["M9", 52.760, 68.280],
  ["M9", 52.760, 69.880],
  ["M9", 52.760, 71.480],
  ["M9", 52.760, 73.080],
  ["M9", 42.760, 108.680],
  ["M9", 42.760, 110.280],
  ["M9", 42.760, 111.880],
  ["M9", 42.760, 113.480],
  ["M9", 42.760, 115.080],
  ["M9", 42.760, 116.680],
  ["M9", 42.760, 118.280],
  ["M9", 42.760, 119.880],
  ["M9", 42.760, 121.480],
  ["M9", 42.760, 123.080],
  ["M9", 47.760, 108.680],
  ["M9", 47.760, 110.280],
  ["M9", 47.760, 111.880],
  ["M9", 47.760, 113.480],
  ["M9", 47.760, 115.080],
  ["M9", 47.760, 116.680],
  ["M9", 47.760, 118.280],
  ["M9", 47.760, 119.880],
  ["M9", 47.760, 121.480],
  ["M9", 47.760, 123.080],
  ["M9", 52.760, 108.680],
  ["M9", 52.760, 110.280],
  ["M9", 52.760, 111.880],
  ["M9", 52.760, 113.480],
  ["M9", 52.760, 115.080],
  ["M9", 52.760, 116.680],
  ["M9", 52.760, 118.280],
  ["M9", 52.760, 119.880],
  ["M9", 52.760, 121.480],
  ["M9", 52.760, 123.080],
  ["M9", 92.760, 8.680],
  ["M9", 92.760, 10.280],
  ["M9", 92.760, 11.880],
  ["M9", 92.760, 13.480],
  ["M9", 92.760, 15.080],
  ["M9", 92.760, 16.680],
  ["M9", 92.760, 18.280],
  ["M9", 92.760, 19.880],
  ["M9", 92.760, 21.480],
  ["M9", 92.760, 23.080],
  ["M9", 97.760, 8.680],
  ["M9", 97.760, 10.280],
  ["M9", 97.760, 11.880],
  ["M9", 97.760, 13.480],
  ["M9", 97.760, 15.080],
  ["M9", 97.760, 16.680],
  ["M9", 97.760, 18.280],
  ["M9", 97.760, 19.880],
  ["M9", 97.760, 21.480],
  ["M9", 97.760, 23.080],
  ["M9", 102.760, 8.680],
  ["M9", 102.760, 10.280],
  ["M9", 102.760, 11.880],
  ["M9", 102.760, 13.480],
  ["M9", 102.760, 15.080],
  ["M9", 102.760, 16.680],
  ["M9", 102.760, 18.280],
  ["M9", 102.760, 19.880],
  ["M9", 102.760, 21.480],
  ["M9", 102.760, 23.080],
  ["M9", 92.760, 58.680],
  ["M9", 92.760, 60.280],
  ["M9", 92.760, 61.880],
  ["M9", 92.760, 63.480],
  ["M9", 92.760, 65.080],
  ["M9", 92.760, 66.680],
  ["M9", 92.760, 68.280],
  ["M9", 92.760, 69.880],
  ["M9", 92.760, 71.480],
  ["M9", 92.760, 73.080],
  ["M9", 97.760, 58.680],
  ["M9", 97.760, 60.280],
  ["M9", 97.760, 61.880],
  ["M9", 97.760, 63.480],
  ["M9", 97.760, 65.080],
  ["M9", 97.760, 66.680],
  ["M9", 97.760, 68.280],
  ["M9", 97.760, 69.880],
  ["M9", 97.760, 71.480],
  ["M9", 97.760, 73.080],
  ["M9", 102.760, 58.680],
  ["M9", 102.760, 60.280],
  ["M9", 102.760, 61.880],
  ["M9", 102.760, 63.480],
  ["M9", 102.760, 65.080],
  ["M9", 102.760, 66.680],
  ["M9", 102.760, 68.280],
  ["M9", 102.760, 69.880],
  ["M9", 102.760, 71.480],
  ["M9", 102.760, 73.080],
  ["M9", 92.760, 108.680],
  ["M9", 92.760, 110.280],
  ["M9", 92.760, 111.880],
  ["M9", 92.760, 113.480],
  ["M9", 92.760, 115.080],
  ["M9", 92.760, 116.680],
  ["M9", 92.760, 118.280],
  ["M9", 92.760, 119.880],
  ["M9", 92.760, 121.480],
  ["M9", 92.760, 123.080],
  ["M9", 97.760, 108.680],
  ["M9", 97.760, 110.280],
  ["M9", 97.760, 111.880],
  ["M9", 97.760, 113.480],
  ["M9", 97.760, 115.080],
  ["M9", 97.760, 116.680],
  ["M9", 97.760, 118.280],
  ["M9", 97.760, 119.880],
  ["M9", 97.760, 121.480],
  ["M9", 97.760, 123.080],
  ["M9", 102.760, 108.680],
  ["M9", 102.760, 110.280],
  ["M9", 102.760, 111.880],
  ["M9", 102.760, 113.480],
  ["M9", 102.760, 115.080],
  ["M9", 102.760, 116.680],
  ["M9", 102.760, 118.280],
  ["M9", 102.760, 119.880],
  ["M9", 102.760, 121.480],
  ["M9", 102.760, 123.080],
  ["M9", 142.760, 8.680],
  ["M9", 142.760, 10.280],
  ["M9", 142.760, 11.880],
  ["M9", 142.760, 13.480],
  ["M9", 142.760, 15.080],
  ["M9", 142.760, 16.680],
  ["M9", 142.760, 18.280],
  ["M9", 142.760, 19.880],
  ["M9", 142.760, 21.480],
  ["M9", 142.760, 23.080],
  ["M9", 147.760, 8.680],
  ["M9", 147.760, 10.280],
  ["M9", 147.760, 11.880],
  ["M9", 147.760, 13.480],
  ["M9", 147.760, 15.080],
  ["M9", 147.760, 16.680],
  ["M9", 147.760, 18.280],
  ["M9", 147.760, 19.880],
  ["M9", 147.760, 21.480],
  ["M9", 147.760, 23.080],
  ["M9", 152.760, 8.680],
  ["M9", 152.760, 10.280],
  ["M9", 152.760, 11.880],
  ["M9", 152.760, 13.480],
  ["M9", 152.760, 15.080],
  ["M9", 152.760, 16.680],
  ["M9", 152.760, 18.280],
  ["M9", 152.760, 19.880],
  ["M9", 152.760, 21.480],
  ["M9", 152.760, 23.080],
  ["M9", 142.760, 58.680],
  ["M9", 142.760, 60.280],
  ["M9", 142.760, 61.880],
  ["M9", 142.760, 63.480],
  ["M9", 142.760, 65.080],
  ["M9", 142.760, 66.680],
  ["M9", 142.760, 68.280],
  ["M9", 142.760, 69.880],
  ["M9", 142.760, 71.480],
  ["M9", 142.760, 73.080],
  ["M9", 147.760, 58.680],
  ["M9", 147.760, 60.280],
  ["M9", 147.760, 61.880],
  ["M9", 147.760, 63.480],
  ["M9", 147.760, 65.080],
  ["M9", 147.760, 66.680],
  ["M9", 147.760, 68.280],
  ["M9", 147.760, 69.880],
  ["M9", 147.760, 71.480],
  ["M9", 147.760, 73.080],
  ["M9", 152.760, 58.680],
  ["M9", 152.760, 60.280],
  ["M9", 152.760, 61.880],
  ["M9", 152.760, 63.480],
  ["M9", 152.760, 65.080],
  ["M9", 152.760, 66.680],
  ["M9", 152.760, 68.280],
  ["M9", 152.760, 69.880],
  ["M9", 152.760, 71.480],
  ["M9", 152.760, 73.080],
  ["M9", 142.760, 108.680],
  ["M9", 142.760, 110.280],
  ["M9", 142.760, 111.880],
  ["M9", 142.760, 113.480],
  ["M9", 142.760, 115.080],
  ["M9", 142.760, 116.680],
  ["M9", 142.760, 118.280],
  ["M9", 142.760, 119.880],
  ["M9", 142.760, 121.480],
  ["M9", 142.760, 123.080],
  ["M9", 147.760, 108.680],
  ["M9", 147.760, 110.280],
  ["M9", 147.760, 111.880],
  ["M9", 147.760, 113.480],
  ["M9", 147.760, 115.080],
  ["M9", 147.760, 116.680],
  ["M9", 147.760, 118.280],
  ["M9", 147.760, 119.880],
  ["M9", 147.760, 121.480],
  ["M9", 147.760, 123.080],
  ["M9", 152.760, 108.680],
  ["M9", 152.760, 110.280],
  ["M9", 152.760, 111.880],
  ["M9", 152.760, 113.480],
  ["M9", 152.760, 115.080],
  ["M9", 152.760, 116.680],
  ["M9", 152.760, 118.280],
  ["M9", 152.760, 119.880],
  ["M9", 152.760, 121.480],
  ["M9", 152.760, 123.080],
]
sources.VSS = [
  ["M9", 19.760, 33.680],
  ["M9", 19.760, 35.280],
  ["M9", 19.760, 36.880],
  ["M9", 19.760, 38.480],
  ["M9", 19.760, 40.080],
  ["M9", 19.760, 41.680],
  ["M9", 19.760, 43.280],
  ["M9", 19.760, 44.880],
  ["M9", 19.760, 46.480],
  ["M9", 19.760, 48.080],
  ["M9", 24.760, 33.680],
  ["M9", 24.760, 35.280],
  ["M9", 24.760, 36.880],
  ["M9", 24.760, 38.480],
  ["M9", 24.760, 40.080],
  ["M9", 24.760, 41.680],
  ["M9", 24.760, 43.280],
  ["M9", 24.760, 44.880],
  ["M9", 24.760, 46.480],
  ["M9", 24.760, 48.080],
  ["M9", 29.760, 33.680],
  ["M9", 29.760, 35.280],
  ["M9", 29.760, 36.880],
  ["M9", 29.760, 38.480],
  ["M9", 29.760, 40.080],
  ["M9", 29.760, 41.680],
  ["M9", 29.760, 43.280],
  ["M9", 29.760, 44.880],
  ["M9", 29.760, 46.480],
  ["M9", 29.760, 48.080],
  ["M9", 19.760, 83.680],
  ["M9", 19.760, 85.280],
  ["M9", 19.760, 86.880],
  ["M9", 19.760, 88.480],
  ["M9", 19.760, 90.080],
  ["M9", 19.760, 91.680],
  ["M9", 19.760, 93.280],
  ["M9", 19.760, 94.880],
  ["M9", 19.760, 96.480],
  ["M9", 19.760, 98.080],
  ["M9", 24.760, 83.680],
  ["M9", 24.760, 85.280],
  ["M9", 24.760, 86.880],
  ["M9", 24.760, 88.480],
  ["M9", 24.760, 90.080],
  ["M9", 24.760, 91.680],
  ["M9", 24.760, 93.280],
  ["M9", 24.760, 94.880],
  ["M9", 24.760, 96.480],
  ["M9", 24.760, 98.080],
  ["M9", 29.760, 83.680],
  ["M9", 29.760, 85.280],
  ["M9", 29.760, 86.880],
  ["M9", 29.760, 88.480],
  ["M9", 29.760, 90.080],
  ["M9", 29.760, 91.680],
  ["M9", 29.760, 93.280],
  ["M9", 29.760, 94.880],
  ["M9", 29.760, 96.480],
  ["M9", 29.760, 98.080],
  ["M9", 69.760, 33.680],
  ["M9", 69.760, 35.280],
  ["M9", 69.760, 36.880],
  ["M9", 69.760, 38.480],
  ["M9", 69.760, 40.080],
  ["M9", 69.760, 41.680],
  ["M9", 69.760, 43.280],
  ["M9", 69.760, 44.880],
  ["M9", 69.760, 46.480],
  ["M9", 69.760, 48.080],
  ["M9", 74.760, 33.680],
  ["M9", 74.760, 35.280],
  ["M9", 74.760, 36.880],
  ["M9", 74.760, 38.480],
  ["M9", 74.760, 40.080],
  ["M9", 74.760, 41.680],
  ["M9", 74.760, 43.280],
  ["M9", 74.760, 44.880],
  ["M9", 74.760, 46.480],
  ["M9", 74.760, 48.080],
  ["M9", 79.760, 33.680],
  ["M9", 79.760, 35.280],
  ["M9", 79.760, 36.880],
  ["M9", 79.760, 38.480],
  ["M9", 79.760, 40.080],
  ["M9", 79.760, 41.680],
  ["M9", 79.760, 43.280],
  ["M9", 79.760, 44.880],
  ["M9", 79.760, 46.480],
  ["M9", 79.760, 48.080],
  ["M9", 69.760, 83.680],
  ["M9", 69.760, 85.280],
  ["M9", 69.760, 86.880],
  ["M9", 69.760, 88.480],
  ["M9", 69.760, 90.080],
  ["M9", 69.760, 91.680],
  ["M9", 69.760, 93.280],
  ["M9", 69.760, 94.880],
  ["M9", 69.760, 96.480],
  ["M9", 69.760, 98.080],
  ["M9", 74.760, 83.680],
  ["M9", 74.760, 85.280],
  ["M9", 74.760, 86.880],
  ["M9", 74.760, 88.480],
  ["M9", 74.760, 90.080],
  ["M9", 74.760, 91.680],
  ["M9", 74.760, 93.280],
  ["M9", 74.760, 94.880],
  ["M9", 74.760, 96.480],
  ["M9", 74.760, 98.080],
  ["M9", 79.760, 83.680],
  ["M9", 79.760, 85.280],
  ["M9", 79.760, 86.880],
  ["M9", 79.760, 88.480],
  ["M9", 79.760, 90.080],
  ["M9", 79.760, 91.680],
  ["M9", 79.760, 93.280],
  ["M9", 79.760, 94.880],
  ["M9", 79.760, 96.480],
  ["M9", 79.760, 98.080],
  ["M9", 119.760, 33.680],
  ["M9", 119.760, 35.280],
  ["M9", 119.760, 36.880],
  ["M9", 119.760, 38.480],
  ["M9", 119.760, 40.080],
  ["M9", 119.760, 41.680],
  ["M9", 119.760, 43.280],
  ["M9", 119.760, 44.880],
  ["M9", 119.760, 46.480],
  ["M9", 119.760, 48.080],
  ["M9", 124.760, 33.680],
  ["M9", 124.760, 35.280],
  ["M9", 124.760, 36.880],
  ["M9", 124.760, 38.480],
  ["M9", 124.760, 40.080],
  ["M9", 124.760, 41.680],
  ["M9", 124.760, 43.280],
  ["M9", 124.760, 44.880],
  ["M9", 124.760, 46.480],
  ["M9", 124.760, 48.080],
  ["M9", 129.760, 33.680],
  ["M9", 129.760, 35.280],
  ["M9", 129.760, 36.880],
  ["M9", 129.760, 38.480],
  ["M9", 129.760, 40.080],
  ["M9", 129.760, 41.680],
  ["M9", 129.760, 43.280],
  ["M9", 129.760, 44.880],
  ["M9", 129.760, 46.480],
  ["M9", 129.760, 48.080],
  ["M9", 119.760, 83.680],
  ["M9", 119.760, 85.280],
  ["M9", 119.760, 86.880],
  ["M9", 119.760, 88.480],
  ["M9", 119.760, 90.080],
  ["M9", 119.760, 91.680],
  ["M9", 119.760, 93.280],
  ["M9", 119.760, 94.880],
  ["M9", 119.760, 96.480],
  ["M9", 119.760, 98.080],
  ["M9", 124.760, 83.680],
  ["M9", 124.760, 85.280],
  ["M9", 124.760, 86.880],
  ["M9", 124.760, 88.480],
  ["M9", 124.760, 90.080],
  ["M9", 124.760, 91.680],
  ["M9", 124.760, 93.280],
  ["M9", 124.760, 94.880],
  ["M9", 124.760, 96.480],
  ["M9", 124.760, 98.080],
  ["M9", 129.760, 83.680],
  ["M9", 129.760, 85.280],
  ["M9", 129.760, 86.880],
  ["M9", 129.760, 88.480],
  ["M9", 129.760, 90.080],
  ["M9", 129.760, 91.680],
  ["M9", 129.760, 93.280],
  ["M9", 129.760, 94.880],
  ["M9", 129.760, 96.480],
  ["M9", 129.760, 98.080],
  ["M9", 169.760, 33.680],
  ["M9", 169.760, 35.280],
  ["M9", 169.760, 36.880],
  ["M9", 169.760, 38.480],
  ["M9", 169.760, 40.080],
  ["M9", 169.760, 41.680],
  ["M9", 169.760, 43.280],
  ["M9", 169.760, 44.880],
  ["M9", 169.760, 46.480],
  ["M9", 169.760, 48.080],
  ["M9", 174.760, 33.680],
  ["M9", 174.760, 35.280],
  ["M9", 174.760, 36.880],
  ["M9", 174.760, 38.480],
  ["M9", 174.760, 40.080],
  ["M9", 174.760, 41.680],
  ["M9", 174.760, 43.280],
  ["M9", 174.760, 44.880],
  ["M9", 174.760, 46.480],
  ["M9", 174.760, 48.080],
  ["M9", 179.760, 33.680],
  ["M9", 179.760, 35.280],
  ["M9", 179.760, 36.880],
  ["M9", 179.760, 38.480],
  ["M9", 179.760, 40.080],
  ["M9", 179.760, 41.680],
  ["M9", 179.760, 43.280],
  ["M9", 179.760, 44.880],
  ["M9", 179.760, 46.480],
  ["M9", 179.760, 48.080],
  ["M9", 169.760, 83.680],
  ["M9", 169.760, 85.280],
  ["M9", 169.760, 86.880],
  ["M9", 169.760, 88.480],
  ["M9", 169.760, 90.080],
  ["M9", 169.760, 91.680],
  ["M9", 169.760, 93.280],
  ["M9", 169.760, 94.880],
  ["M9", 169.760, 96.480],
  ["M9", 169.760, 98.080],
  ["M9", 174.760, 83.680],
  ["M9", 174.760, 85.280],
  ["M9", 174.760, 86.880],
  ["M9", 174.760, 88.480],
  ["M9", 174.760, 90.080],
  ["M9", 174.760, 91.680],
  ["M9", 174.760, 93.280],
  ["M9", 174.760, 94.880],
  ["M9", 174.760, 96.480],
  ["M9", 174.760, 98.080],
  ["M9", 179.760, 83.680],
  ["M9", 179.760, 85.280],
  ["M9", 179.760, 86.880],
  ["M9", 179.760, 88.480],
  ["M9", 179.760, 90.080],
  ["M9", 179.760, 91.680],
  ["M9", 179.760, 93.280],
  ["M9", 179.760, 94.880],
  ["M9", 179.760, 96.480],
  ["M9", 179.760, 98.080],
]
