read_db build/flow/placed.odb
save_image -web -width 640 runs/placed.png
