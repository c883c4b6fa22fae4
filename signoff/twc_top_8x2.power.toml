[power]
sources.VDD = [
    ["M9", 18.20, 8.67],
    ["M9", 18.20, 15.67],
    ["M9", 18.20, 22.67],
    ["M9", 18.20, 58.67],
    ["M9", 18.20, 65.67],
    ["M9", 18.20, 72.67],
    ["M9", 18.20, 108.67],
    ["M9", 18.20, 115.67],
    ["M9", 18.20, 122.67],
    ["M9", 61.40, 8.67],
    ["M9", 61.40, 15.67],
    ["M9", 61.40, 22.67],
    ["M9", 72.20, 8.67],
    ["M9", 72.20, 15.67],
    ["M9", 72.20, 22.67],
    ["M9", 61.40, 58.67],
    ["M9", 61.40, 65.67],
    ["M9", 61.40, 72.67],
    ["M9", 72.20, 58.67],
    ["M9", 72.20, 65.67],
    ["M9", 72.20, 72.67],
    ["M9", 61.40, 108.67],
    ["M9", 61.40, 115.67],
    ["M9", 61.40, 122.67],
    ["M9", 72.20, 108.67],
    ["M9", 72.20, 115.67],
    ["M9", 72.20, 122.67],
    ["M9", 115.40, 8.67],
    ["M9", 115.40, 15.67],
    ["M9", 115.40, 22.67],
    ["M9", 115.40, 58.67],
    ["M9", 115.40, 65.67],
    ["M9", 115.40, 72.67],
    ["M9", 115.40, 108.67],
    ["M9", 115.40, 115.67],
    ["M9", 115.40, 122.67],
    ["M9", 158.60, 8.67],
    ["M9", 158.60, 15.67],
    ["M9", 158.60, 22.67],
    ["M9", 169.40, 8.67],
    ["M9", 169.40, 15.67],
    ["M9", 169.40, 22.67],
    ["M9", 158.60, 58.67],
    ["M9", 158.60, 65.67],
    ["M9", 158.60, 72.67],
    ["M9", 169.40, 58.67],
    ["M9", 169.40, 65.67],
    ["M9", 169.40, 72.67],
    ["M9", 158.60, 108.67],
    ["M9", 158.60, 115.67],
    ["M9", 158.60, 122.67],
    ["M9", 169.40, 108.67],
    ["M9", 169.40, 115.67],
    ["M9", 169.40, 122.67],
    ["M9", 212.60, 8.67],
    ["M9", 212.60, 15.67],
    ["M9", 212.60, 22.67],
    ["M9", 223.40, 8.67],
    ["M9", 223.40, 15.67],
    ["M9", 223.40, 22.67],
    ["M9", 212.60, 58.67],
    ["M9", 212.60, 65.67],
    ["M9", 212.60, 72.67],
    ["M9", 223.40, 58.67],
    ["M9", 223.40, 65.67],
    ["M9", 223.40, 72.67],
    ["M9", 212.60, 108.67],
    ["M9", 212.60, 115.67],
    ["M9", 212.60, 122.67],
    ["M9", 223.40, 108.67],
    ["M9", 223.40, 115.67],
    ["M9", 223.40, 122.67],
    ["M9", 266.60, 8.67],
    ["M9", 266.60, 15.67],
    ["M9", 266.60, 22.67],
    ["M9", 266.60, 58.67],
    ["M9", 266.60, 65.67],
    ["M9", 266.60, 72.67],
    ["M9", 266.60, 108.67],
    ["M9", 266.60, 115.67],
    ["M9", 266.60, 122.67],
    ["M9", 309.80, 8.67],
    ["M9", 309.80, 15.67],
    ["M9", 309.80, 22.67],
    ["M9", 320.60, 8.67],
    ["M9", 320.60, 15.67],
    ["M9", 320.60, 22.67],
    ["M9", 309.80, 58.67],
    ["M9", 309.80, 65.67],
    ["M9", 309.80, 72.67],
    ["M9", 320.60, 58.67],
    ["M9", 320.60, 65.67],
    ["M9", 320.60, 72.67],
    ["M9", 309.80, 108.67],
    ["M9", 309.80, 115.67],
    ["M9", 309.80, 122.67],
    ["M9", 320.60, 108.67],
    ["M9", 320.60, 115.67],
    ["M9", 320.60, 122.67],
    ["M9", 363.80, 8.67],
    ["M9", 363.80, 15.67],
    ["M9", 363.80, 22.67],
    ["M9", 363.80, 58.67],
    ["M9", 363.80, 65.67],
    ["M9", 363.80, 72.67],
    ["M9", 363.80, 108.67],
    ["M9", 363.80, 115.67],
    ["M9", 363.80, 122.67],
    ["M9", 417.80, 8.67],
    ["M9", 417.80, 15.67],
    ["M9", 417.80, 22.67],
    ["M9", 417.80, 58.67],
    ["M9", 417.80, 65.67],
    ["M9", 417.80, 72.67],
    ["M9", 417.80, 108.67],
    ["M9", 417.80, 115.67],
    ["M9", 417.80, 122.67],
    ["M9", 461.00, 8.67],
    ["M9", 461.00, 15.67],
    ["M9", 461.00, 22.67],
    ["M9", 471.80, 8.67],
    ["M9", 471.80, 15.67],
    ["M9", 471.80, 22.67],
    ["M9", 461.00, 58.67],
    ["M9", 461.00, 65.67],
    ["M9", 461.00, 72.67],
    ["M9", 471.80, 58.67],
    ["M9", 471.80, 65.67],
    ["M9", 471.80, 72.67],
    ["M9", 461.00, 108.67],
    ["M9", 461.00, 115.67],
    ["M9", 461.00, 122.67],
    ["M9", 471.80, 108.67],
    ["M9", 471.80, 115.67],
    ["M9", 471.80, 122.67],
    ["M9", 515.00, 8.67],
    ["M9", 515.00, 15.67],
    ["M9", 515.00, 22.67],
    ["M9", 515.00, 58.67],
    ["M9", 515.00, 65.67],
    ["M9", 515.00, 72.67],
    ["M9", 515.00, 108.67],
    ["M9", 515.00, 115.67],
    ["M9", 515.00, 122.67],
    ["M9", 558.20, 8.67],
    ["M9", 558.20, 15.67],
    ["M9", 558.20, 22.67],
    ["M9", 569.00, 8.67],
    ["M9", 569.00, 15.67],
    ["M9", 569.00, 22.67],
    ["M9", 558.20, 58.67],
    ["M9", 558.20, 65.67],
    ["M9", 558.20, 72.67],
    ["M9", 569.00, 58.67],
    ["M9", 569.00, 65.67],
    ["M9", 569.00, 72.67],
    ["M9", 558.20, 108.67],
    ["M9", 558.20, 115.67],
    ["M9", 558.20, 122.67],
    ["M9", 569.00, 108.67],
    ["M9", 569.00, 115.67],
    ["M9", 569.00, 122.67],
]
sources.VSS = [
    ["M9", 12.80, 33.67],
    ["M9", 12.80, 40.67],
    ["M9", 12.80, 47.67],
    ["M9", 23.60, 33.67],
    ["M9", 23.60, 40.67],
    ["M9", 23.60, 47.67],
    ["M9", 12.80, 83.67],
    ["M9", 12.80, 90.67],
    ["M9", 12.80, 97.67],
    ["M9", 23.60, 83.67],
    ["M9", 23.60, 90.67],
    ["M9", 23.60, 97.67],
    ["M9", 12.80, 133.67],
    ["M9", 12.80, 140.67],
    ["M9", 12.80, 147.67],
    ["M9", 23.60, 133.67],
    ["M9", 23.60, 140.67],
    ["M9", 23.60, 147.67],
    ["M9", 66.80, 33.67],
    ["M9", 66.80, 40.67],
    ["M9", 66.80, 47.67],
    ["M9", 66.80, 83.67],
    ["M9", 66.80, 90.67],
    ["M9", 66.80, 97.67],
    ["M9", 66.80, 133.67],
    ["M9", 66.80, 140.67],
    ["M9", 66.80, 147.67],
    ["M9", 110.00, 33.67],
    ["M9", 110.00, 40.67],
    ["M9", 110.00, 47.67],
    ["M9", 120.80, 33.67],
    ["M9", 120.80, 40.67],
    ["M9", 120.80, 47.67],
    ["M9", 110.00, 83.67],
    ["M9", 110.00, 90.67],
    ["M9", 110.00, 97.67],
    ["M9", 120.80, 83.67],
    ["M9", 120.80, 90.67],
    ["M9", 120.80, 97.67],
    ["M9", 110.00, 133.67],
    ["M9", 110.00, 140.67],
    ["M9", 110.00, 147.67],
    ["M9", 120.80, 133.67],
    ["M9", 120.80, 140.67],
    ["M9", 120.80, 147.67],
    ["M9", 164.00, 33.67],
    ["M9", 164.00, 40.67],
    ["M9", 164.00, 47.67],
    ["M9", 164.00, 83.67],
    ["M9", 164.00, 90.67],
    ["M9", 164.00, 97.67],
    ["M9", 164.00, 133.67],
    ["M9", 164.00, 140.67],
    ["M9", 164.00, 147.67],
    ["M9", 218.00, 33.67],
    ["M9", 218.00, 40.67],
    ["M9", 218.00, 47.67],
    ["M9", 218.00, 83.67],
    ["M9", 218.00, 90.67],
    ["M9", 218.00, 97.67],
    ["M9", 218.00, 133.67],
    ["M9", 218.00, 140.67],
    ["M9", 218.00, 147.67],
    ["M9", 261.20, 33.67],
    ["M9", 261.20, 40.67],
    ["M9", 261.20, 47.67],
    ["M9", 272.00, 33.67],
    ["M9", 272.00, 40.67],
    ["M9", 272.00, 47.67],
    ["M9", 261.20, 83.67],
    ["M9", 261.20, 90.67],
    ["M9", 261.20, 97.67],
    ["M9", 272.00, 83.67],
    ["M9", 272.00, 90.67],
    ["M9", 272.00, 97.67],
    ["M9", 261.20, 133.67],
    ["M9", 261.20, 140.67],
    ["M9", 261.20, 147.67],
    ["M9", 272.00, 133.67],
    ["M9", 272.00, 140.67],
    ["M9", 272.00, 147.67],
    ["M9", 315.20, 33.67],
    ["M9", 315.20, 40.67],
    ["M9", 315.20, 47.67],
    ["M9", 315.20, 83.67],
    ["M9", 315.20, 90.67],
    ["M9", 315.20, 97.67],
    ["M9", 315.20, 133.67],
    ["M9", 315.20, 140.67],
    ["M9", 315.20, 147.67],
    ["M9", 358.40, 33.67],
    ["M9", 358.40, 40.67],
    ["M9", 358.40, 47.67],
    ["M9", 369.20, 33.67],
    ["M9", 369.20, 40.67],
    ["M9", 369.20, 47.67],
    ["M9", 358.40, 83.67],
    ["M9", 358.40, 90.67],
    ["M9", 358.40, 97.67],
    ["M9", 369.20, 83.67],
    ["M9", 369.20, 90.67],
    ["M9", 369.20, 97.67],
    ["M9", 358.40, 133.67],
    ["M9", 358.40, 140.67],
    ["M9", 358.40, 147.67],
    ["M9", 369.20, 133.67],
    ["M9", 369.20, 140.67],
    ["M9", 369.20, 147.67],
    ["M9", 412.40, 33.67],
    ["M9", 412.40, 40.67],
    ["M9", 412.40, 47.67],
    ["M9", 423.20, 33.67],
    ["M9", 423.20, 40.67],
    ["M9", 423.20, 47.67],
    ["M9", 412.40, 83.67],
    ["M9", 412.40, 90.67],
    ["M9", 412.40, 97.67],
    ["M9", 423.20, 83.67],
    ["M9", 423.20, 90.67],
    ["M9", 423.20, 97.67],
    ["M9", 412.40, 133.67],
    ["M9", 412.40, 140.67],
    ["M9", 412.40, 147.67],
    ["M9", 423.20, 133.67],
    ["M9", 423.20, 140.67],
    ["M9", 423.20, 147.67],
    ["M9", 466.40, 33.67],
    ["M9", 466.40, 40.67],
    ["M9", 466.40, 47.67],
    ["M9", 466.40, 83.67],
    ["M9", 466.40, 90.67],
    ["M9", 466.40, 97.67],
    ["M9", 466.40, 133.67],
    ["M9", 466.40, 140.67],
    ["M9", 466.40, 147.67],
    ["M9", 509.60, 33.67],
    ["M9", 509.60, 40.67],
    ["M9", 509.60, 47.67],
    ["M9", 520.40, 33.67],
    ["M9", 520.40, 40.67],
    ["M9", 520.40, 47.67],
    ["M9", 509.60, 83.67],
    ["M9", 509.60, 90.67],
    ["M9", 509.60, 97.67],
    ["M9", 520.40, 83.67],
    ["M9", 520.40, 90.67],
    ["M9", 520.40, 97.67],
    ["M9", 509.60, 133.67],
    ["M9", 509.60, 140.67],
    ["M9", 509.60, 147.67],
    ["M9", 520.40, 133.67],
    ["M9", 520.40, 140.67],
    ["M9", 520.40, 147.67],
    ["M9", 563.60, 33.67],
    ["M9", 563.60, 40.67],
    ["M9", 563.60, 47.67],
    ["M9", 563.60, 83.67],
    ["M9", 563.60, 90.67],
    ["M9", 563.60, 97.67],
    ["M9", 563.60, 133.67],
    ["M9", 563.60, 140.67],
    ["M9", 563.60, 147.67],
]
