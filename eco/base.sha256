ab5378f7ff259acaa7af1c414c52a4dc998bc915d3c88866e4288b2055a2a063  6_final.odb
