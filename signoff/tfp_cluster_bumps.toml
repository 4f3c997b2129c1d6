[power]
sources.VDD = [
  ["M9", 13.864, 12.535], ["M9", 13.864, 18.785], ["M9", 13.864, 25.035], ["M9", 18.264, 12.535], ["M9", 18.264, 18.785], ["M9", 18.264, 25.035], ["M9", 5.064, 12.535], ["M9", 5.064, 18.785], ["M9", 5.064, 25.035], ["M9", 9.464, 12.535], ["M9", 9.464, 18.785], ["M9", 9.464, 25.035],
  ["M9", 13.864, 62.535], ["M9", 13.864, 68.785], ["M9", 13.864, 75.035], ["M9", 18.264, 62.535], ["M9", 18.264, 68.785], ["M9", 18.264, 75.035], ["M9", 5.064, 62.535], ["M9", 5.064, 68.785], ["M9", 5.064, 75.035], ["M9", 9.464, 62.535], ["M9", 9.464, 68.785], ["M9", 9.464, 75.035],
  ["M9", 13.864, 112.535], ["M9", 13.864, 118.785], ["M9", 13.864, 125.035], ["M9", 18.264, 112.535], ["M9", 18.264, 118.785], ["M9", 18.264, 125.035], ["M9", 5.064, 112.535], ["M9", 5.064, 118.785], ["M9", 5.064, 125.035], ["M9", 9.464, 112.535], ["M9", 9.464, 118.785], ["M9", 9.464, 125.035],
  ["M9", 13.864, 162.535], ["M9", 13.864, 168.785], ["M9", 13.864, 175.035], ["M9", 18.264, 162.535], ["M9", 18.264, 168.785], ["M9", 18.264, 175.035], ["M9", 5.064, 162.535], ["M9", 5.064, 168.785], ["M9", 5.064, 175.035], ["M9", 9.464, 162.535], ["M9", 9.464, 168.785], ["M9", 9.464, 175.035],
  ["M9", 13.864, 212.535], ["M9", 13.864, 218.785], ["M9", 13.864, 225.035], ["M9", 18.264, 212.535], ["M9", 18.264, 218.785], ["M9", 18.264, 225.035], ["M9", 5.064, 212.535], ["M9", 5.064, 218.785], ["M9", 5.064, 225.035], ["M9", 9.464, 212.535], ["M9", 9.464, 218.785], ["M9", 9.464, 225.035],
  ["M9", 13.864, 262.535], ["M9", 13.864, 268.785], ["M9", 13.864, 275.035], ["M9", 18.264, 262.535], ["M9", 18.264, 268.785], ["M9", 18.264, 275.035], ["M9", 5.064, 262.535], ["M9", 5.064, 268.785], ["M9", 5.064, 275.035], ["M9", 9.464, 262.535], ["M9", 9.464, 268.785], ["M9", 9.464, 275.035],
  ["M9", 13.864, 312.535], ["M9", 13.864, 318.785], ["M9", 13.864, 325.035], ["M9", 18.264, 312.535], ["M9", 18.264, 318.785], ["M9", 18.264, 325.035], ["M9", 5.064, 312.535], ["M9", 5.064, 318.785], ["M9", 5.064, 325.035], ["M9", 9.464, 312.535], ["M9", 9.464, 318.785], ["M9", 9.464, 325.035],
  ["M9", 105.064, 12.535], ["M9", 105.064, 18.785], ["M9", 105.064, 25.035], ["M9", 109.464, 12.535], ["M9", 109.464, 18.785], ["M9", 109.464, 25.035], ["M9", 113.864, 12.535], ["M9", 113.864, 18.785], ["M9", 113.864, 25.035], ["M9", 118.264, 12.535], ["M9", 118.264, 18.785], ["M9", 118.264, 25.035],
  ["M9", 105.064, 62.535], ["M9", 105.064, 68.785], ["M9", 105.064, 75.035], ["M9", 109.464, 62.535], ["M9", 109.464, 68.785], ["M9", 109.464, 75.035], ["M9", 113.864, 62.535], ["M9", 113.864, 68.785], ["M9", 113.864, 75.035], ["M9", 118.264, 62.535], ["M9", 118.264, 68.785], ["M9", 118.264, 75.035],
  ["M9", 105.064, 112.535], ["M9", 105.064, 118.785], ["M9", 105.064, 125.035], ["M9", 109.464, 112.535], ["M9", 109.464, 118.785], ["M9", 109.464, 125.035], ["M9", 113.864, 112.535], ["M9", 113.864, 118.785], ["M9", 113.864, 125.035], ["M9", 118.264, 112.535], ["M9", 118.264, 118.785], ["M9", 118.264, 125.035],
  ["M9", 105.064, 162.535], ["M9", 105.064, 168.785], ["M9", 105.064, 175.035], ["M9", 109.464, 162.535], ["M9", 109.464, 168.785], ["M9", 109.464, 175.035], ["M9", 113.864, 162.535], ["M9", 113.864, 168.785], ["M9", 113.864, 175.035], ["M9", 118.264, 162.535], ["M9", 118.264, 168.785], ["M9", 118.264, 175.035],
  ["M9", 105.064, 212.535], ["M9", 105.064, 218.785], ["M9", 105.064, 225.035], ["M9", 109.464, 212.535], ["M9", 109.464, 218.785], ["M9", 109.464, 225.035], ["M9", 113.864, 212.535], ["M9", 113.864, 218.785], ["M9", 113.864, 225.035], ["M9", 118.264, 212.535], ["M9", 118.264, 218.785], ["M9", 118.264, 225.035],
  ["M9", 105.064, 262.535], ["M9", 105.064, 268.785], ["M9", 105.064, 275.035], ["M9", 109.464, 262.535], ["M9", 109.464, 268.785], ["M9", 109.464, 275.035], ["M9", 113.864, 262.535], ["M9", 113.864, 268.785], ["M9", 113.864, 275.035], ["M9", 118.264, 262.535], ["M9", 118.264, 268.785], ["M9", 118.264, 275.035],
  ["M9", 105.064, 312.535], ["M9", 105.064, 318.785], ["M9", 105.064, 325.035], ["M9", 109.464, 312.535], ["M9", 109.464, 318.785], ["M9", 109.464, 325.035], ["M9", 113.864, 312.535], ["M9", 113.864, 318.785], ["M9", 113.864, 325.035], ["M9", 118.264, 312.535], ["M9", 118.264, 318.785], ["M9", 118.264, 325.035],
  ["M9", 205.064, 12.535], ["M9", 205.064, 18.785], ["M9", 205.064, 25.035], ["M9", 209.464, 12.535], ["M9", 209.464, 18.785], ["M9", 209.464, 25.035], ["M9", 213.864, 12.535], ["M9", 213.864, 18.785], ["M9", 213.864, 25.035], ["M9", 218.264, 12.535], ["M9", 218.264, 18.785], ["M9", 218.264, 25.035],
  ["M9", 205.064, 62.535], ["M9", 205.064, 68.785], ["M9", 205.064, 75.035], ["M9", 209.464, 62.535], ["M9", 209.464, 68.785], ["M9", 209.464, 75.035], ["M9", 213.864, 62.535], ["M9", 213.864, 68.785], ["M9", 213.864, 75.035], ["M9", 218.264, 62.535], ["M9", 218.264, 68.785], ["M9", 218.264, 75.035],
  ["M9", 205.064, 112.535], ["M9", 205.064, 118.785], ["M9", 205.064, 125.035], ["M9", 209.464, 112.535], ["M9", 209.464, 118.785], ["M9", 209.464, 125.035], ["M9", 213.864, 112.535], ["M9", 213.864, 118.785], ["M9", 213.864, 125.035], ["M9", 218.264, 112.535], ["M9", 218.264, 118.785], ["M9", 218.264, 125.035],
  ["M9", 205.064, 162.535], ["M9", 205.064, 168.785], ["M9", 205.064, 175.035], ["M9", 209.464, 162.535], ["M9", 209.464, 168.785], ["M9", 209.464, 175.035], ["M9", 213.864, 162.535], ["M9", 213.864, 168.785], ["M9", 213.864, 175.035], ["M9", 218.264, 162.535], ["M9", 218.264, 168.785], ["M9", 218.264, 175.035],
  ["M9", 205.064, 212.535], ["M9", 205.064, 218.785], ["M9", 205.064, 225.035], ["M9", 209.464, 212.535], ["M9", 209.464, 218.785], ["M9", 209.464, 225.035], ["M9", 213.864, 212.535], ["M9", 213.864, 218.785], ["M9", 213.864, 225.035], ["M9", 218.264, 212.535], ["M9", 218.264, 218.785], ["M9", 218.264, 225.035],
  ["M9", 205.064, 262.535], ["M9", 205.064, 268.785], ["M9", 205.064, 275.035], ["M9", 209.464, 262.535], ["M9", 209.464, 268.785], ["M9", 209.464, 275.035], ["M9", 213.864, 262.535], ["M9", 213.864, 268.785], ["M9", 213.864, 275.035], ["M9", 218.264, 262.535], ["M9", 218.264, 268.785], ["M9", 218.264, 275.035],
  ["M9", 205.064, 312.535], ["M9", 205.064, 318.785], ["M9", 205.064, 325.035], ["M9", 209.464, 312.535], ["M9", 209.464, 318.785], ["M9", 209.464, 325.035], ["M9", 213.864, 312.535], ["M9", 213.864, 318.785], ["M9", 213.864, 325.035], ["M9", 218.264, 312.535], ["M9", 218.264, 318.785], ["M9", 218.264, 325.035],
  ["M9", 305.064, 12.535], ["M9", 305.064, 18.785], ["M9", 305.064, 25.035], ["M9", 309.464, 12.535], ["M9", 309.464, 18.785], ["M9", 309.464, 25.035], ["M9", 313.864, 12.535], ["M9", 313.864, 18.785], ["M9", 313.864, 25.035], ["M9", 318.264, 12.535], ["M9", 318.264, 18.785], ["M9", 318.264, 25.035],
  ["M9", 305.064, 62.535], ["M9", 305.064, 68.785], ["M9", 305.064, 75.035], ["M9", 309.464, 62.535], ["M9", 309.464, 68.785], ["M9", 309.464, 75.035], ["M9", 313.864, 62.535], ["M9", 313.864, 68.785], ["M9", 313.864, 75.035], ["M9", 318.264, 62.535], ["M9", 318.264, 68.785], ["M9", 318.264, 75.035],
  ["M9", 305.064, 112.535], ["M9", 305.064, 118.785], ["M9", 305.064, 125.035], ["M9", 309.464, 112.535], ["M9", 309.464, 118.785], ["M9", 309.464, 125.035], ["M9", 313.864, 112.535], ["M9", 313.864, 118.785], ["M9", 313.864, 125.035], ["M9", 318.264, 112.535], ["M9", 318.264, 118.785], ["M9", 318.264, 125.035],
  ["M9", 305.064, 162.535], ["M9", 305.064, 168.785], ["M9", 305.064, 175.035], ["M9", 309.464, 162.535], ["M9", 309.464, 168.785], ["M9", 309.464, 175.035], ["M9", 313.864, 162.535], ["M9", 313.864, 168.785], ["M9", 313.864, 175.035], ["M9", 318.264, 162.535], ["M9", 318.264, 168.785], ["M9", 318.264, 175.035],
  ["M9", 305.064, 212.535], ["M9", 305.064, 218.785], ["M9", 305.064, 225.035], ["M9", 309.464, 212.535], ["M9", 309.464, 218.785], ["M9", 309.464, 225.035], ["M9", 313.864, 212.535], ["M9", 313.864, 218.785], ["M9", 313.864, 225.035], ["M9", 318.264, 212.535], ["M9", 318.264, 218.785], ["M9", 318.264, 225.035],
  ["M9", 305.064, 262.535], ["M9", 305.064, 268.785], ["M9", 305.064, 275.035], ["M9", 309.464, 262.535], ["M9", 309.464, 268.785], ["M9", 309.464, 275.035], ["M9", 313.864, 262.535], ["M9", 313.864, 268.785], ["M9", 313.864, 275.035], ["M9", 318.264, 262.535], ["M9", 318.264, 268.785], ["M9", 318.264, 275.035],
  ["M9", 305.064, 312.535], ["M9", 305.064, 318.785], ["M9", 305.064, 325.035], ["M9", 309.464, 312.535], ["M9", 309.464, 318.785], ["M9", 309.464, 325.035], ["M9", 313.864, 312.535], ["M9", 313.864, 318.785], ["M9", 313.864, 325.035], ["M9", 318.264, 312.535], ["M9", 318.264, 318.785], ["M9", 318.264, 325.035],
  ["M9", 405.064, 12.535], ["M9", 405.064, 18.785], ["M9", 405.064, 25.035], ["M9", 409.464, 12.535], ["M9", 409.464, 18.785], ["M9", 409.464, 25.035], ["M9", 413.864, 12.535], ["M9", 413.864, 18.785], ["M9", 413.864, 25.035], ["M9", 418.264, 12.535], ["M9", 418.264, 18.785], ["M9", 418.264, 25.035],
  ["M9", 405.064, 62.535], ["M9", 405.064, 68.785], ["M9", 405.064, 75.035], ["M9", 409.464, 62.535], ["M9", 409.464, 68.785], ["M9", 409.464, 75.035], ["M9", 413.864, 62.535], ["M9", 413.864, 68.785], ["M9", 413.864, 75.035], ["M9", 418.264, 62.535], ["M9", 418.264, 68.785], ["M9", 418.264, 75.035],
  ["M9", 405.064, 112.535], ["M9", 405.064, 118.785], ["M9", 405.064, 125.035], ["M9", 409.464, 112.535], ["M9", 409.464, 118.785], ["M9", 409.464, 125.035], ["M9", 413.864, 112.535], ["M9", 413.864, 118.785], ["M9", 413.864, 125.035], ["M9", 418.264, 112.535], ["M9", 418.264, 118.785], ["M9", 418.264, 125.035],
  ["M9", 405.064, 162.535], ["M9", 405.064, 168.785], ["M9", 405.064, 175.035], ["M9", 409.464, 162.535], ["M9", 409.464, 168.785], ["M9", 409.464, 175.035], ["M9", 413.864, 162.535], ["M9", 413.864, 168.785], ["M9", 413.864, 175.035], ["M9", 418.264, 162.535], ["M9", 418.264, 168.785], ["M9", 418.264, 175.035],
  ["M9", 405.064, 212.535], ["M9", 405.064, 218.785], ["M9", 405.064, 225.035], ["M9", 409.464, 212.535], ["M9", 409.464, 218.785], ["M9", 409.464, 225.035], ["M9", 413.864, 212.535], ["M9", 413.864, 218.785], ["M9", 413.864, 225.035], ["M9", 418.264, 212.535], ["M9", 418.264, 218.785], ["M9", 418.264, 225.035],
  ["M9", 405.064, 262.535], ["M9", 405.064, 268.785], ["M9", 405.064, 275.035], ["M9", 409.464, 262.535], ["M9", 409.464, 268.785], ["M9", 409.464, 275.035], ["M9", 413.864, 262.535], ["M9", 413.864, 268.785], ["M9", 413.864, 275.035], ["M9", 418.264, 262.535], ["M9", 418.264, 268.785], ["M9", 418.264, 275.035],
  ["M9", 405.064, 312.535], ["M9", 405.064, 318.785], ["M9", 405.064, 325.035], ["M9", 409.464, 312.535], ["M9", 409.464, 318.785], ["M9", 409.464, 325.035], ["M9", 413.864, 312.535], ["M9", 413.864, 318.785], ["M9", 413.864, 325.035], ["M9", 418.264, 312.535], ["M9", 418.264, 318.785], ["M9", 418.264, 325.035],
  ["M9", 505.064, 12.535], ["M9", 505.064, 18.785], ["M9", 505.064, 25.035], ["M9", 509.464, 12.535], ["M9", 509.464, 18.785], ["M9", 509.464, 25.035], ["M9", 513.864, 12.535], ["M9", 513.864, 18.785], ["M9", 513.864, 25.035], ["M9", 518.264, 12.535], ["M9", 518.264, 18.785], ["M9", 518.264, 25.035],
  ["M9", 505.064, 62.535], ["M9", 505.064, 68.785], ["M9", 505.064, 75.035], ["M9", 509.464, 62.535], ["M9", 509.464, 68.785], ["M9", 509.464, 75.035], ["M9", 513.864, 62.535], ["M9", 513.864, 68.785], ["M9", 513.864, 75.035], ["M9", 518.264, 62.535], ["M9", 518.264, 68.785], ["M9", 518.264, 75.035],
  ["M9", 505.064, 112.535], ["M9", 505.064, 118.785], ["M9", 505.064, 125.035], ["M9", 509.464, 112.535], ["M9", 509.464, 118.785], ["M9", 509.464, 125.035], ["M9", 513.864, 112.535], ["M9", 513.864, 118.785], ["M9", 513.864, 125.035], ["M9", 518.264, 112.535], ["M9", 518.264, 118.785], ["M9", 518.264, 125.035],
  ["M9", 505.064, 162.535], ["M9", 505.064, 168.785], ["M9", 505.064, 175.035], ["M9", 509.464, 162.535], ["M9", 509.464, 168.785], ["M9", 509.464, 175.035], ["M9", 513.864, 162.535], ["M9", 513.864, 168.785], ["M9", 513.864, 175.035], ["M9", 518.264, 162.535], ["M9", 518.264, 168.785], ["M9", 518.264, 175.035],
  ["M9", 505.064, 212.535], ["M9", 505.064, 218.785], ["M9", 505.064, 225.035], ["M9", 509.464, 212.535], ["M9", 509.464, 218.785], ["M9", 509.464, 225.035], ["M9", 513.864, 212.535], ["M9", 513.864, 218.785], ["M9", 513.864, 225.035], ["M9", 518.264, 212.535], ["M9", 518.264, 218.785], ["M9", 518.264, 225.035],
  ["M9", 505.064, 262.535], ["M9", 505.064, 268.785], ["M9", 505.064, 275.035], ["M9", 509.464, 262.535], ["M9", 509.464, 268.785], ["M9", 509.464, 275.035], ["M9", 513.864, 262.535], ["M9", 513.864, 268.785], ["M9", 513.864, 275.035], ["M9", 518.264, 262.535], ["M9", 518.264, 268.785], ["M9", 518.264, 275.035],
  ["M9", 505.064, 312.535], ["M9", 505.064, 318.785], ["M9", 505.064, 325.035], ["M9", 509.464, 312.535], ["M9", 509.464, 318.785], ["M9", 509.464, 325.035], ["M9", 513.864, 312.535], ["M9", 513.864, 318.785], ["M9", 513.864, 325.035], ["M9", 518.264, 312.535], ["M9", 518.264, 318.785], ["M9", 518.264, 325.035],
  ["M9", 605.064, 12.535], ["M9", 605.064, 18.785], ["M9", 605.064, 25.035], ["M9", 609.464, 12.535], ["M9", 609.464, 18.785], ["M9", 609.464, 25.035], ["M9", 613.864, 12.535], ["M9", 613.864, 18.785], ["M9", 613.864, 25.035], ["M9", 618.264, 12.535], ["M9", 618.264, 18.785], ["M9", 618.264, 25.035],
  ["M9", 605.064, 62.535], ["M9", 605.064, 68.785], ["M9", 605.064, 75.035], ["M9", 609.464, 62.535], ["M9", 609.464, 68.785], ["M9", 609.464, 75.035], ["M9", 613.864, 62.535], ["M9", 613.864, 68.785], ["M9", 613.864, 75.035], ["M9", 618.264, 62.535], ["M9", 618.264, 68.785], ["M9", 618.264, 75.035],
  ["M9", 605.064, 112.535], ["M9", 605.064, 118.785], ["M9", 605.064, 125.035], ["M9", 609.464, 112.535], ["M9", 609.464, 118.785], ["M9", 609.464, 125.035], ["M9", 613.864, 112.535], ["M9", 613.864, 118.785], ["M9", 613.864, 125.035], ["M9", 618.264, 112.535], ["M9", 618.264, 118.785], ["M9", 618.264, 125.035],
  ["M9", 605.064, 162.535], ["M9", 605.064, 168.785], ["M9", 605.064, 175.035], ["M9", 609.464, 162.535], ["M9", 609.464, 168.785], ["M9", 609.464, 175.035], ["M9", 613.864, 162.535], ["M9", 613.864, 168.785], ["M9", 613.864, 175.035], ["M9", 618.264, 162.535], ["M9", 618.264, 168.785], ["M9", 618.264, 175.035],
  ["M9", 605.064, 212.535], ["M9", 605.064, 218.785], ["M9", 605.064, 225.035], ["M9", 609.464, 212.535], ["M9", 609.464, 218.785], ["M9", 609.464, 225.035], ["M9", 613.864, 212.535], ["M9", 613.864, 218.785], ["M9", 613.864, 225.035], ["M9", 618.264, 212.535], ["M9", 618.264, 218.785], ["M9", 618.264, 225.035],
  ["M9", 605.064, 262.535], ["M9", 605.064, 268.785], ["M9", 605.064, 275.035], ["M9", 609.464, 262.535], ["M9", 609.464, 268.785], ["M9", 609.464, 275.035], ["M9", 613.864, 262.535], ["M9", 613.864, 268.785], ["M9", 613.864, 275.035], ["M9", 618.264, 262.535], ["M9", 618.264, 268.785], ["M9", 618.264, 275.035],
  ["M9", 605.064, 312.535], ["M9", 605.064, 318.785], ["M9", 605.064, 325.035], ["M9", 609.464, 312.535], ["M9", 609.464, 318.785], ["M9", 609.464, 325.035], ["M9", 613.864, 312.535], ["M9", 613.864, 318.785], ["M9", 613.864, 325.035], ["M9", 618.264, 312.535], ["M9", 618.264, 318.785], ["M9", 618.264, 325.035],
]
sources.VSS = [
  ["M9", 55.064, 15.660], ["M9", 55.064, 21.910], ["M9", 59.464, 15.660], ["M9", 59.464, 21.910], ["M9", 63.864, 15.660], ["M9", 63.864, 21.910], ["M9", 68.264, 15.660], ["M9", 68.264, 21.910],
  ["M9", 55.064, 65.660], ["M9", 55.064, 71.910], ["M9", 59.464, 65.660], ["M9", 59.464, 71.910], ["M9", 63.864, 65.660], ["M9", 63.864, 71.910], ["M9", 68.264, 65.660], ["M9", 68.264, 71.910],
  ["M9", 55.064, 115.660], ["M9", 55.064, 121.910], ["M9", 59.464, 115.660], ["M9", 59.464, 121.910], ["M9", 63.864, 115.660], ["M9", 63.864, 121.910], ["M9", 68.264, 115.660], ["M9", 68.264, 121.910],
  ["M9", 55.064, 165.660], ["M9", 55.064, 171.910], ["M9", 59.464, 165.660], ["M9", 59.464, 171.910], ["M9", 63.864, 165.660], ["M9", 63.864, 171.910], ["M9", 68.264, 165.660], ["M9", 68.264, 171.910],
  ["M9", 55.064, 215.660], ["M9", 55.064, 221.910], ["M9", 59.464, 215.660], ["M9", 59.464, 221.910], ["M9", 63.864, 215.660], ["M9", 63.864, 221.910], ["M9", 68.264, 215.660], ["M9", 68.264, 221.910],
  ["M9", 55.064, 265.660], ["M9", 55.064, 271.910], ["M9", 59.464, 265.660], ["M9", 59.464, 271.910], ["M9", 63.864, 265.660], ["M9", 63.864, 271.910], ["M9", 68.264, 265.660], ["M9", 68.264, 271.910],
  ["M9", 55.064, 315.660], ["M9", 55.064, 321.910], ["M9", 59.464, 315.660], ["M9", 59.464, 321.910], ["M9", 63.864, 315.660], ["M9", 63.864, 321.910], ["M9", 68.264, 315.660], ["M9", 68.264, 321.910],
  ["M9", 155.064, 15.660], ["M9", 155.064, 21.910], ["M9", 159.464, 15.660], ["M9", 159.464, 21.910], ["M9", 163.864, 15.660], ["M9", 163.864, 21.910], ["M9", 168.264, 15.660], ["M9", 168.264, 21.910],
  ["M9", 155.064, 65.660], ["M9", 155.064, 71.910], ["M9", 159.464, 65.660], ["M9", 159.464, 71.910], ["M9", 163.864, 65.660], ["M9", 163.864, 71.910], ["M9", 168.264, 65.660], ["M9", 168.264, 71.910],
  ["M9", 155.064, 115.660], ["M9", 155.064, 121.910], ["M9", 159.464, 115.660], ["M9", 159.464, 121.910], ["M9", 163.864, 115.660], ["M9", 163.864, 121.910], ["M9", 168.264, 115.660], ["M9", 168.264, 121.910],
  ["M9", 155.064, 165.660], ["M9", 155.064, 171.910], ["M9", 159.464, 165.660], ["M9", 159.464, 171.910], ["M9", 163.864, 165.660], ["M9", 163.864, 171.910], ["M9", 168.264, 165.660], ["M9", 168.264, 171.910],
  ["M9", 155.064, 215.660], ["M9", 155.064, 221.910], ["M9", 159.464, 215.660], ["M9", 159.464, 221.910], ["M9", 163.864, 215.660], ["M9", 163.864, 221.910], ["M9", 168.264, 215.660], ["M9", 168.264, 221.910],
  ["M9", 155.064, 265.660], ["M9", 155.064, 271.910], ["M9", 159.464, 265.660], ["M9", 159.464, 271.910], ["M9", 163.864, 265.660], ["M9", 163.864, 271.910], ["M9", 168.264, 265.660], ["M9", 168.264, 271.910],
  ["M9", 155.064, 315.660], ["M9", 155.064, 321.910], ["M9", 159.464, 315.660], ["M9", 159.464, 321.910], ["M9", 163.864, 315.660], ["M9", 163.864, 321.910], ["M9", 168.264, 315.660], ["M9", 168.264, 321.910],
  ["M9", 255.064, 15.660], ["M9", 255.064, 21.910], ["M9", 259.464, 15.660], ["M9", 259.464, 21.910], ["M9", 263.864, 15.660], ["M9", 263.864, 21.910], ["M9", 268.264, 15.660], ["M9", 268.264, 21.910],
  ["M9", 255.064, 65.660], ["M9", 255.064, 71.910], ["M9", 259.464, 65.660], ["M9", 259.464, 71.910], ["M9", 263.864, 65.660], ["M9", 263.864, 71.910], ["M9", 268.264, 65.660], ["M9", 268.264, 71.910],
  ["M9", 255.064, 115.660], ["M9", 255.064, 121.910], ["M9", 259.464, 115.660], ["M9", 259.464, 121.910], ["M9", 263.864, 115.660], ["M9", 263.864, 121.910], ["M9", 268.264, 115.660], ["M9", 268.264, 121.910],
  ["M9", 255.064, 165.660], ["M9", 255.064, 171.910], ["M9", 259.464, 165.660], ["M9", 259.464, 171.910], ["M9", 263.864, 165.660], ["M9", 263.864, 171.910], ["M9", 268.264, 165.660], ["M9", 268.264, 171.910],
  ["M9", 255.064, 215.660], ["M9", 255.064, 221.910], ["M9", 259.464, 215.660], ["M9", 259.464, 221.910], ["M9", 263.864, 215.660], ["M9", 263.864, 221.910], ["M9", 268.264, 215.660], ["M9", 268.264, 221.910],
  ["M9", 255.064, 265.660], ["M9", 255.064, 271.910], ["M9", 259.464, 265.660], ["M9", 259.464, 271.910], ["M9", 263.864, 265.660], ["M9", 263.864, 271.910], ["M9", 268.264, 265.660], ["M9", 268.264, 271.910],
  ["M9", 255.064, 315.660], ["M9", 255.064, 321.910], ["M9", 259.464, 315.660], ["M9", 259.464, 321.910], ["M9", 263.864, 315.660], ["M9", 263.864, 321.910], ["M9", 268.264, 315.660], ["M9", 268.264, 321.910],
  ["M9", 355.064, 15.660], ["M9", 355.064, 21.910], ["M9", 359.464, 15.660], ["M9", 359.464, 21.910], ["M9", 363.864, 15.660], ["M9", 363.864, 21.910], ["M9", 368.264, 15.660], ["M9", 368.264, 21.910],
  ["M9", 355.064, 65.660], ["M9", 355.064, 71.910], ["M9", 359.464, 65.660], ["M9", 359.464, 71.910], ["M9", 363.864, 65.660], ["M9", 363.864, 71.910], ["M9", 368.264, 65.660], ["M9", 368.264, 71.910],
  ["M9", 355.064, 115.660], ["M9", 355.064, 121.910], ["M9", 359.464, 115.660], ["M9", 359.464, 121.910], ["M9", 363.864, 115.660], ["M9", 363.864, 121.910], ["M9", 368.264, 115.660], ["M9", 368.264, 121.910],
  ["M9", 355.064, 165.660], ["M9", 355.064, 171.910], ["M9", 359.464, 165.660], ["M9", 359.464, 171.910], ["M9", 363.864, 165.660], ["M9", 363.864, 171.910], ["M9", 368.264, 165.660], ["M9", 368.264, 171.910],
  ["M9", 355.064, 215.660], ["M9", 355.064, 221.910], ["M9", 359.464, 215.660], ["M9", 359.464, 221.910], ["M9", 363.864, 215.660], ["M9", 363.864, 221.910], ["M9", 368.264, 215.660], ["M9", 368.264, 221.910],
  ["M9", 355.064, 265.660], ["M9", 355.064, 271.910], ["M9", 359.464, 265.660], ["M9", 359.464, 271.910], ["M9", 363.864, 265.660], ["M9", 363.864, 271.910], ["M9", 368.264, 265.660], ["M9", 368.264, 271.910],
  ["M9", 355.064, 315.660], ["M9", 355.064, 321.910], ["M9", 359.464, 315.660], ["M9", 359.464, 321.910], ["M9", 363.864, 315.660], ["M9", 363.864, 321.910], ["M9", 368.264, 315.660], ["M9", 368.264, 321.910],
  ["M9", 455.064, 15.660], ["M9", 455.064, 21.910], ["M9", 459.464, 15.660], ["M9", 459.464, 21.910], ["M9", 463.864, 15.660], ["M9", 463.864, 21.910], ["M9", 468.264, 15.660], ["M9", 468.264, 21.910],
  ["M9", 455.064, 65.660], ["M9", 455.064, 71.910], ["M9", 459.464, 65.660], ["M9", 459.464, 71.910], ["M9", 463.864, 65.660], ["M9", 463.864, 71.910], ["M9", 468.264, 65.660], ["M9", 468.264, 71.910],
  ["M9", 455.064, 115.660], ["M9", 455.064, 121.910], ["M9", 459.464, 115.660], ["M9", 459.464, 121.910], ["M9", 463.864, 115.660], ["M9", 463.864, 121.910], ["M9", 468.264, 115.660], ["M9", 468.264, 121.910],
  ["M9", 455.064, 165.660], ["M9", 455.064, 171.910], ["M9", 459.464, 165.660], ["M9", 459.464, 171.910], ["M9", 463.864, 165.660], ["M9", 463.864, 171.910], ["M9", 468.264, 165.660], ["M9", 468.264, 171.910],
  ["M9", 455.064, 215.660], ["M9", 455.064, 221.910], ["M9", 459.464, 215.660], ["M9", 459.464, 221.910], ["M9", 463.864, 215.660], ["M9", 463.864, 221.910], ["M9", 468.264, 215.660], ["M9", 468.264, 221.910],
  ["M9", 455.064, 265.660], ["M9", 455.064, 271.910], ["M9", 459.464, 265.660], ["M9", 459.464, 271.910], ["M9", 463.864, 265.660], ["M9", 463.864, 271.910], ["M9", 468.264, 265.660], ["M9", 468.264, 271.910],
  ["M9", 455.064, 315.660], ["M9", 455.064, 321.910], ["M9", 459.464, 315.660], ["M9", 459.464, 321.910], ["M9", 463.864, 315.660], ["M9", 463.864, 321.910], ["M9", 468.264, 315.660], ["M9", 468.264, 321.910],
  ["M9", 555.064, 15.660], ["M9", 555.064, 21.910], ["M9", 559.464, 15.660], ["M9", 559.464, 21.910], ["M9", 563.864, 15.660], ["M9", 563.864, 21.910], ["M9", 568.264, 15.660], ["M9", 568.264, 21.910],
  ["M9", 555.064, 65.660], ["M9", 555.064, 71.910], ["M9", 559.464, 65.660], ["M9", 559.464, 71.910], ["M9", 563.864, 65.660], ["M9", 563.864, 71.910], ["M9", 568.264, 65.660], ["M9", 568.264, 71.910],
  ["M9", 555.064, 115.660], ["M9", 555.064, 121.910], ["M9", 559.464, 115.660], ["M9", 559.464, 121.910], ["M9", 563.864, 115.660], ["M9", 563.864, 121.910], ["M9", 568.264, 115.660], ["M9", 568.264, 121.910],
  ["M9", 555.064, 165.660], ["M9", 555.064, 171.910], ["M9", 559.464, 165.660], ["M9", 559.464, 171.910], ["M9", 563.864, 165.660], ["M9", 563.864, 171.910], ["M9", 568.264, 165.660], ["M9", 568.264, 171.910],
  ["M9", 555.064, 215.660], ["M9", 555.064, 221.910], ["M9", 559.464, 215.660], ["M9", 559.464, 221.910], ["M9", 563.864, 215.660], ["M9", 563.864, 221.910], ["M9", 568.264, 215.660], ["M9", 568.264, 221.910],
  ["M9", 555.064, 265.660], ["M9", 555.064, 271.910], ["M9", 559.464, 265.660], ["M9", 559.464, 271.910], ["M9", 563.864, 265.660], ["M9", 563.864, 271.910], ["M9", 568.264, 265.660], ["M9", 568.264, 271.910],
  ["M9", 555.064, 315.660], ["M9", 555.064, 321.910], ["M9", 559.464, 315.660], ["M9", 559.464, 321.910], ["M9", 563.864, 315.660], ["M9", 563.864, 321.910], ["M9", 568.264, 315.660], ["M9", 568.264, 321.910],
  ["M9", 655.064, 15.660], ["M9", 655.064, 21.910], ["M9", 659.464, 15.660], ["M9", 659.464, 21.910], ["M9", 663.864, 15.660], ["M9", 663.864, 21.910], ["M9", 668.264, 15.660], ["M9", 668.264, 21.910],
  ["M9", 655.064, 65.660], ["M9", 655.064, 71.910], ["M9", 659.464, 65.660], ["M9", 659.464, 71.910], ["M9", 663.864, 65.660], ["M9", 663.864, 71.910], ["M9", 668.264, 65.660], ["M9", 668.264, 71.910],
  ["M9", 655.064, 115.660], ["M9", 655.064, 121.910], ["M9", 659.464, 115.660], ["M9", 659.464, 121.910], ["M9", 663.864, 115.660], ["M9", 663.864, 121.910], ["M9", 668.264, 115.660], ["M9", 668.264, 121.910],
  ["M9", 655.064, 165.660], ["M9", 655.064, 171.910], ["M9", 659.464, 165.660], ["M9", 659.464, 171.910], ["M9", 663.864, 165.660], ["M9", 663.864, 171.910], ["M9", 668.264, 165.660], ["M9", 668.264, 171.910],
  ["M9", 655.064, 215.660], ["M9", 655.064, 221.910], ["M9", 659.464, 215.660], ["M9", 659.464, 221.910], ["M9", 663.864, 215.660], ["M9", 663.864, 221.910], ["M9", 668.264, 215.660], ["M9", 668.264, 221.910],
  ["M9", 655.064, 265.660], ["M9", 655.064, 271.910], ["M9", 659.464, 265.660], ["M9", 659.464, 271.910], ["M9", 663.864, 265.660], ["M9", 663.864, 271.910], ["M9", 668.264, 265.660], ["M9", 668.264, 271.910],
  ["M9", 655.064, 315.660], ["M9", 655.064, 321.910], ["M9", 659.464, 315.660], ["M9", 659.464, 321.910], ["M9", 663.864, 315.660], ["M9", 663.864, 321.910], ["M9", 668.264, 315.660], ["M9", 668.264, 321.910],
]
